// Delay commutator between two butterflies
//
// The upper lane arrives paired with the element DELAY*2 slots further on, and
// the next butterfly wants pairs DELAY slots apart. We delay the lower lane,
// swap the lanes while phase bit log2(DELAY) is set and delay the upper lane
// again, so every pair leaves DELAY + 1 clocks after its frame came in.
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

  logic [6:0] phase;
  fft_phase position (.clk, .rst, .in_valid, .in_first, .phase);

  // lower lane delay and swap
  logic [35:0] lower_delayed, to_upper, to_lower;

  fft_delay #(.WIDTH(36), .DEPTH(DELAY)) lower_delay (
    .clk, .rst, .in_data(in_data[35:0]), .out_data(lower_delayed));

  assign to_upper = phase[SWAP_BIT] ? lower_delayed : in_data[71:36];
  assign to_lower = phase[SWAP_BIT] ? in_data[71:36] : lower_delayed;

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
