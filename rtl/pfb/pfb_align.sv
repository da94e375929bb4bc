// One tap of a lane brought to the lane exponent, x' = rs(x, shift)
module pfb_align (
  input  logic        clk,
  input  logic [35:0] tap,                 // {re, im}
  input  logic [4:0]  shift,               // 0 to 16, with tap
  output logic [17:0] aligned_re, aligned_im  // three clocks after tap
);

  // We shift {x, 0} and then add one and drop the low bit, which rounds half
  // up for every shift and leaves x unchanged for a shift of 0.
  logic signed [18:0] coarse_re, coarse_im, fine_re, fine_im;
  logic [1:0]         fine_shift;

  always_ff @(posedge clk) begin
    coarse_re <= $signed({tap[35:18], 1'b0}) >>> {shift[4:2], 2'b00};
    coarse_im <= $signed({tap[17:0], 1'b0}) >>> {shift[4:2], 2'b00};
    fine_shift <= shift[1:0];

    fine_re <= coarse_re >>> fine_shift;
    fine_im <= coarse_im >>> fine_shift;

    aligned_re <= 18'((fine_re + 19'sd1) >>> 1);
    aligned_im <= 18'((fine_im + 19'sd1) >>> 1);
  end

endmodule
