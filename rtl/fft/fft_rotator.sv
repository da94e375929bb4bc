// Complex rotation by a twiddle, rounded per component, three multipliers
//
// We form Re = c(a+b) - b(c+d) and Im = c(a+b) + a(d-c) for z = a + jb and
// W = c + jd. The sum a+b takes 19 bits, so the multiplier gets (a+b)>>>1 and
// its dropped bit adds c once more. The result keeps bits 33 to 16 of the
// rounded sums, which is the 18-bit wrap of (sum + 2^15) >> 16.
module fft_rotator (
  input  logic        clk,
  input  logic [17:0] in_re, in_im,
  input  logic [17:0] wr, wi,
  output logic [17:0] out_re, out_im       // five clocks after the inputs
);

  // operand sums, registered inside the multipliers
  logic signed [17:0] half_sum, twiddle_difference, twiddle_sum;
  logic signed [18:0] rounding;

  assign half_sum = 18'((19'($signed(in_re)) + 19'($signed(in_im))) >>> 1);
  assign twiddle_difference = $signed(wi) - $signed(wr);
  assign twiddle_sum = $signed(wr) + $signed(wi);

  always_ff @(posedge clk)
    rounding <= ((in_re[0] ^ in_im[0]) ? 19'($signed(wr)) : 19'sd0) + 19'sd32768;

  // Products. The blocks use their pipeline register, because nextpnr does
  // not time the step inside a MULT18X18D. The top product bits lie above the
  // 18-bit result and drop out in the wrap.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] shared_product, im_product, re_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [18:0] rounding_2, rounding_3;

  dsp_multiply #(.LATENCY(3)) shared_multiplier (.clk, .a($signed(wr)), .b(half_sum), .product(shared_product));
  dsp_multiply #(.LATENCY(3)) im_multiplier (.clk, .a($signed(in_re)), .b(twiddle_difference), .product(im_product));
  dsp_multiply #(.LATENCY(3)) re_multiplier (.clk, .a($signed(in_im)), .b(twiddle_sum), .product(re_product));

  always_ff @(posedge clk) begin
    rounding_2 <= rounding;
    rounding_3 <= rounding_2;
  end

  // low and high halves modulo 2^34
  logic [33:0] shared_twice;
  logic signed [17:0] re_low_partial;
  logic [17:0] im_low_partial;
  logic [16:0] re_high, im_high;
  logic signed [18:0] rounding_4;

  assign shared_twice = {shared_product[32:0], 1'b0};

  always_ff @(posedge clk) begin
    re_low_partial <= $signed({1'b0, shared_twice[16:0]}) - $signed({1'b0, re_product[16:0]});
    im_low_partial <= {1'b0, shared_twice[16:0]} + {1'b0, im_product[16:0]};
    re_high <= shared_twice[33:17] - re_product[33:17];
    im_high <= shared_twice[33:17] + im_product[33:17];
    rounding_4 <= rounding_3;
  end

  // rounding carry into bits 33..16
  logic signed [3:0] re_carry, im_carry;

  assign re_carry = 4'((20'(re_low_partial) + 20'(rounding_4)) >>> 16);
  assign im_carry = 4'(($signed(20'(im_low_partial)) + 20'(rounding_4)) >>> 16);

  always_ff @(posedge clk) begin
    out_re <= {re_high, 1'b0} + 18'(re_carry);
    out_im <= {im_high, 1'b0} + 18'(im_carry);
  end

endmodule
