// Delay commutator between two butterflies
//
// The upper lane arrives paired with the element DELAY*2 slots further on, and
// the next butterfly wants pairs DELAY slots apart. We delay the lower lane,
// swap the lanes while bit log2(DELAY) of the beat count is set and delay the
// upper lane again, so every pair leaves DELAY + 1 clocks after its frame came
// in. EXTRA clocks more are spent ahead of the swap, where the lower lane
// takes them in its own RAM and the upper lane in a small LUT RAM.
module fft_commutator #(
  parameter int DELAY = 64,
  parameter int EXTRA = 0,               // added latency, up to 15
  parameter bit BLOCK = 1'b0,            // lane delays in block RAM
  parameter int LEAD = 2                 // clocks that the early markers lead the outputs
) (
  input  logic        clk, rst,
  input  logic        in_valid, in_first,
  input  logic [71:0] in_data,            // upper re, upper im, lower re, lower im
  output logic        out_valid, out_first,
  output logic        early_valid, early_first, // markers LEAD clocks ahead of the outputs
  output logic        next_valid, next_first,   // markers a clock ahead of the outputs
  output logic [71:0] out_data
);

  localparam int SWAP_BIT = $clog2(DELAY);

  // beats of the current frame
  // The count holds between frames, so a frame of 128 beats leaves it at 0 for
  // the next one and the swap is taken straight from a register, not gated by
  // in_first.
  logic [6:0] count;

  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else if (in_valid) count <= in_first ? 7'd1 : count + 1'b1;
  end

  // extra latency ahead of the swap
  logic        swap;
  logic [35:0] upper_late;

  if (EXTRA > 0) begin : late
    logic [EXTRA:0] swap_line;

    assign swap_line[0] = count[SWAP_BIT];
    always_ff @(posedge clk) swap_line[EXTRA:1] <= swap_line[EXTRA-1:0];
    assign swap = swap_line[EXTRA];

    // The read is not registered, because the swap registers follow.
    (* ram_style = "distributed" *) logic [35:0] storage [16];
    logic [3:0] write_address, read_address;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_address <= '0;
        read_address <= 4'(-EXTRA);
      end else begin
        write_address <= write_address + 1'b1;
        read_address <= read_address + 1'b1;
      end
      storage[write_address] <= in_data[71:36];
    end

    assign upper_late = storage[read_address];

  end else begin : direct
    assign swap = count[SWAP_BIT];
    assign upper_late = in_data[71:36];
  end

  // lower lane delay and swap
  logic [35:0] lower_delayed, to_upper, to_lower;

  fft_delay #(.WIDTH(36), .DEPTH(DELAY + EXTRA), .BLOCK(BLOCK)) lower_delay (
    .clk, .rst, .in_data(in_data[35:0]), .out_data(lower_delayed));

  assign to_upper = swap ? lower_delayed : upper_late;
  assign to_lower = swap ? upper_late : lower_delayed;

  // register both, then delay the upper lane
  logic [35:0] swapped_upper;

  always_ff @(posedge clk) begin
    swapped_upper <= to_upper;
    out_data[35:0] <= to_lower;
  end

  fft_delay #(.WIDTH(36), .DEPTH(DELAY), .BLOCK(BLOCK)) upper_delay (
    .clk, .rst, .in_data(swapped_upper), .out_data(out_data[71:36]));

  // markers, with an early tap
  fft_markers #(.LATENCY(DELAY + EXTRA + 1 - LEAD)) markers (
    .clk, .rst, .in_valid, .in_first, .out_valid(early_valid), .out_first(early_first));

  fft_markers #(.LATENCY(LEAD - 1)) lead_markers (
    .clk, .rst, .in_valid(early_valid), .in_first(early_first), .out_valid(next_valid), .out_first(next_first));

  fft_markers #(.LATENCY(1)) last_markers (
    .clk, .rst, .in_valid(next_valid), .in_first(next_first), .out_valid, .out_first);

endmodule
