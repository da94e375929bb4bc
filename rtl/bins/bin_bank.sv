// One bank of pair words and its read-modify-write pipeline. An op reads its
// word at S0 and writes back the sum at S2, so the block RAM sees one read and
// one write per clock, and the sums of the two ops ahead are forwarded from S3
// and S4. A touched flag per word, cleared by the first op of a frame, stands
// in for clearing the RAM.
module bin_bank (
  input  logic clk, rst,
  input  logic             op_write,        // accumulate; low for a read-out op
  input  logic             op_clear,        // first clock of a frame in this bank
  input  logic [5:0]       op_address,
  input  logic [3:0][18:0] op_addend,       // low re, low im, high re, high im
  output logic [3:0][25:0] result           // S3 sum, or the word itself for a read-out op
);

  // X is a sum of U and conj(V), so a slot is one bit wider than either
  localparam int SLOT_WIDTH = 26;
  localparam int WORD_WIDTH = 4 * SLOT_WIDTH;

  // Touched flags. An untouched word reads as zero at S1.
  logic [63:0] touched;
  logic        untouched;

  always_ff @(posedge clk) begin
    if (rst) begin
      touched <= '0;
    end else begin
      if (op_clear) touched <= '0;
      if (op_write) touched[op_address] <= 1'b1;
    end

    // one lookup of 64 into a single flop, which then clears the read data
    untouched <= op_clear || !touched[op_address];
  end

  // Accumulator RAM. A read in the clock of a write to the same word is taken
  // from the forward, so yosys need not build its own collision bypass.
  (* ram_style = "block", no_rw_check *) logic [WORD_WIDTH-1:0] memory [64];
  logic [WORD_WIDTH-1:0] read_raw;
  logic                  s1_write, s2_write;
  logic [5:0]            s1_address, s2_address;
  logic [3:0][25:0]      sum;

  // The sum goes to the RAM straight from the adder, which keeps the forward
  // window at two ops.
  always_ff @(posedge clk) begin
    if (s2_write) memory[s2_address] <= sum;
    read_raw <= memory[op_address];
  end

  // Hits on the two ops ahead
  logic hit_previous, hit_second;

  always_ff @(posedge clk) begin
    hit_previous <= s1_write && s1_address == op_address;
    hit_second <= s2_write && s2_address == op_address;
  end

  // S1 to S2
  logic [3:0][18:0]      s1_addend, s2_addend;
  logic                  s2_hit_previous;
  logic [WORD_WIDTH-1:0] read_data, older;

  always_ff @(posedge clk) begin
    s1_address <= op_address;
    if (op_write) s1_addend <= op_addend;
    else s1_addend <= '0;

    s2_address <= s1_address;
    s2_addend <= s1_addend;
    s2_hit_previous <= hit_previous;

    // Read data and the older forward are held at zero unless they carry the
    // newest value, which lets S2 merge them with an OR.
    if (untouched || hit_second) read_data <= '0;
    else read_data <= read_raw;
    if (!hit_second) older <= '0;
    else older <= result;
  end

  // Forward or read, then add
  logic [3:0][25:0] base;

  assign base = s2_hit_previous ? result : older | read_data;

  for (genvar slot = 0; slot < 4; slot++) begin : slots
    assign sum[slot] = base[slot] + SLOT_WIDTH'($signed(s2_addend[slot]));
  end

  always_ff @(posedge clk) result <= sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_write <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s1_write <= op_write;
      s2_write <= s1_write;
    end
  end

endmodule
