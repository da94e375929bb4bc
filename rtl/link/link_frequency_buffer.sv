// Applied frequencies of the latest landing, syn to link_tx. Four banks of
// 128 words share one block RAM. At tone 0 of a superframe that holds a
// landing we pick a bank that is neither published, granted nor still being
// filled, fill it from the status stream and publish it after tone 127. The
// reader asks with a held level and gets the published bank on a held bus,
// and that bank is kept from the writer until the request falls.
module link_frequency_buffer #(
  parameter int P = 2
) (
  input  logic               syn_clk, syn_rst,
  input  logic               status_valid,
  input  logic [6:0]         status_tone,
  input  logic [31:0]        status_frame,
  input  logic [P-1:0]       status_landed,
  input  logic [P-1:0][31:0] status_freq,

  input  logic               read_clk,
  input  logic               read_request,     // level, raised only while read_granted is low
  output logic               read_granted,     // read_bank and read_frame hold while this is high
  output logic [1:0]         read_bank,
  output logic [15:0]        read_frame,
  input  logic [8:0]         read_address,     // {bank, tone}
  output logic [31:0]        read_data         // one clock after read_address
);

  logic [31:0] memory [512];

  // Publication and grant survive a syn reset, so that a frame sent while
  // syn is held after a reference loss still carries the last landing.
  logic [1:0]  published_bank, grant_bank;
  logic [15:0] published_frame, grant_frame;
  logic        grant, request_seen;

  initial begin
    for (int i = 0; i < 512; i++)
      memory[i] = '0;
    published_bank = '0;
    published_frame = '0;
    grant = 1'b0;
    grant_bank = '0;
    grant_frame = '0;
  end

  comb_bit_synchronizer request_sync (.clk(syn_clk), .in_level(read_request), .out_level(request_seen));

  always_ff @(posedge syn_clk) begin
    if (request_seen && !grant) begin
      grant <= 1'b1;
      grant_bank <= published_bank;
      grant_frame <= published_frame;
    end else if (!request_seen && grant) begin
      grant <= 1'b0;
    end
  end

  // Bank for the next landing. The previous landing may still be in the
  // store stage at tone 0, so its bank is excluded too.
  logic [1:0] free_bank;
  logic [1:0] write_bank;
  logic       writing;

  always_comb begin
    free_bank = 2'd0;
    for (int b = 3; b >= 0; b--)
      if (2'(b) != published_bank && !(grant && 2'(b) == grant_bank) && !(writing && 2'(b) == write_bank))
        free_bank = 2'(b);
  end

  // Latest landing frame of the superframe, taken at tone 0
  logic [1:0] landed_lane, write_lane, lane, bank;
  logic [15:0] write_frame;

  always_comb begin
    landed_lane = 2'd0;
    for (int e = 0; e < P; e++)
      if (status_landed[e])
        landed_lane = 2'(e);
  end

  wire superframe_start = status_valid && status_tone == 7'd0;

  assign lane = superframe_start ? landed_lane : write_lane;
  assign bank = superframe_start ? free_bank : write_bank;

  // Store, one clock behind the stream
  logic        store_valid, store_last;
  logic [8:0]  store_address;
  logic [31:0] store_freq;

  // Only writing and store_valid see the reset. The other registers may load
  // during a reset, because writing is low after it and the next landing
  // loads them again before a store, and their wide enable then stays off
  // the reset net, which runs across the die to this unit.
  always_ff @(posedge syn_clk) begin
    store_valid <= !syn_rst && status_valid && (superframe_start ? |status_landed : writing);
    if (syn_rst) writing <= 1'b0;
    else if (status_valid && superframe_start) writing <= |status_landed;

    if (status_valid) begin
      if (superframe_start) begin
        write_lane <= landed_lane;
        write_bank <= free_bank;
        write_frame <= 16'(status_frame + 32'(landed_lane));
      end
      store_last <= status_tone == 7'd127;
      store_address <= {bank, status_tone};
      store_freq <= status_freq[lane];
    end
  end

  always_ff @(posedge syn_clk) begin
    if (store_valid)
      memory[store_address] <= store_freq;
    if (store_valid && store_last) begin
      published_bank <= store_address[8:7];
      published_frame <= write_frame;
    end
  end

  // Read side
  comb_bit_synchronizer grant_sync (.clk(read_clk), .in_level(grant), .out_level(read_granted));

  assign read_bank = grant_bank;
  assign read_frame = grant_frame;

  always_ff @(posedge read_clk)
    read_data <= memory[read_address];

endmodule
