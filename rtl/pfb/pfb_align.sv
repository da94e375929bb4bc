// One tap of a lane brought to the lane exponent, x' = rs(x, shift)
module pfb_align (
  input  logic        clk,
  input  logic [35:0] tap,                 // {re, im}
  input  logic [4:0]  shift,               // 0 to 16, with tap
  output logic [17:0] aligned_re, aligned_im  // two clocks after tap, for a multiplier input register
);

  // We shift {x, 0} and then add the low bit to the rest, which rounds half
  // up for every shift and leaves x unchanged for a shift of 0.
  logic signed [18:0] fine_re, fine_im, coarse_re, coarse_im;
  logic [2:0]         coarse_shift;

  always_ff @(posedge clk) begin
    fine_re <= $signed({tap[35:18], 1'b0}) >>> shift[1:0];
    fine_im <= $signed({tap[17:0], 1'b0}) >>> shift[1:0];
    coarse_shift <= shift[4:2];

    coarse_re <= fine_re >>> {coarse_shift, 2'b00};
    coarse_im <= fine_im >>> {coarse_shift, 2'b00};
  end

  // The sums are left unregistered, because the multiplier registers them
  assign aligned_re = coarse_re[18:1] + 18'(coarse_re[0]);
  assign aligned_im = coarse_im[18:1] + 18'(coarse_im[0]);

endmodule
