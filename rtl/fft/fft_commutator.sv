// Delay commutator between two butterflies
//
// The upper lane arrives paired with the element DELAY*2 slots further on, and
// the next butterfly wants pairs DELAY slots apart. We delay the lower lane,
// swap the lanes while bit log2(DELAY) of the beat count is set and delay the
// upper lane again, so every pair leaves DELAY + 1 clocks after its frame came
// in.
module fft_commutator #(
  parameter int DELAY = 64
) (
  input  logic        clk, rst,
  input  logic        in_valid, in_first,
  input  logic [71:0] in_data,            // upper re, upper im, lower re, lower im
  output logic        out_valid, out_first,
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

  // lower lane delay and swap
  logic [35:0] lower_delayed, to_upper, to_lower;

  fft_delay #(.WIDTH(36), .DEPTH(DELAY)) lower_delay (
    .clk, .rst, .in_data(in_data[35:0]), .out_data(lower_delayed));

  assign to_upper = count[SWAP_BIT] ? lower_delayed : in_data[71:36];
  assign to_lower = count[SWAP_BIT] ? in_data[71:36] : lower_delayed;

  // register both, then delay the upper lane
  logic [35:0] swapped_upper;

  always_ff @(posedge clk) begin
    swapped_upper <= to_upper;
    out_data[35:0] <= to_lower;
  end

  fft_delay #(.WIDTH(36), .DEPTH(DELAY)) upper_delay (
    .clk, .rst, .in_data(swapped_upper), .out_data(out_data[71:36]));

  fft_markers #(.LATENCY(DELAY + 1)) markers (
    .clk, .rst, .in_valid, .in_first, .out_valid, .out_first);

endmodule
