// Rotation by one of the five stage-3 twiddles, built from adders
//
// The twiddles W^16, W^32, W^48, W^96 and W^144 use only three magnitudes
// (a = 60547, b = 25080, c = 46341 at 2^16), so we form the six constant
// products of re and im by shifts and adds and pick two of them, with their
// signs, for each output. The sums are kept modulo 2^34, which is enough for
// bits 33 to 16, and are rounded as in the multiplier rotator.
module fft_fixed_rotator (
  input  logic        clk,
  input  logic [17:0] in_re, in_im,
  input  logic [3:0]  index,              // twiddle m/16: 1, 2, 3, 6 or 9
  output logic [17:0] out_re, out_im      // seven clocks after the inputs
);

  typedef logic [33:0] word_t;

  // input register
  logic [17:0] re_1, im_1;
  logic [3:0]  index_1;

  always_ff @(posedge clk) begin
    re_1 <= in_re;
    im_1 <= in_im;
    index_1 <= index;
  end

  // Constant products in three adder levels, built from small multiples of x
  // that the levels share:
  //   a = 60547 = 473 * 2^7 + 3, with 473 = 15 * 2^5 - 7
  //   b = 25080 = 3135 * 2^3, with 3135 = 3 * 2^10 + 63
  //   c = 46341 = 45 * 2^10 + 261, with 45 = 3 * 2^4 - 3 and 261 = 2^8 + 5
  // Every multiple is held at the width of its range and sign-extended
  // where it is used, so no adder or register carries copies of the sign.
  word_t product_a [2], product_b [2], product_c [2];
  logic [3:0] index_4;

  for (genvar lane = 0; lane < 2; lane++) begin : constant_product
    logic signed [17:0] x, x_2;
    logic signed [19:0] times_3, times_3_2;
    logic signed [20:0] times_5, times_7;
    logic signed [21:0] times_15;
    logic signed [23:0] times_63, times_45;
    logic signed [26:0] times_473, times_261;
    logic signed [29:0] times_3135;

    assign x = $signed(lane == 0 ? re_1 : im_1);

    always_ff @(posedge clk) begin
      times_3 <= (20'(x) <<< 1) + 20'(x);
      times_5 <= (21'(x) <<< 2) + 21'(x);
      times_7 <= (21'(x) <<< 3) - 21'(x);
      times_15 <= (22'(x) <<< 4) - 22'(x);
      times_63 <= (24'(x) <<< 6) - 24'(x);
      x_2 <= x;

      times_473 <= (27'(times_15) <<< 5) - 27'(times_7);
      times_3135 <= (30'(times_3) <<< 10) + 30'(times_63);
      times_45 <= (24'(times_3) <<< 4) - 24'(times_3);
      times_261 <= (27'(x_2) <<< 8) + 27'(times_5);
      times_3_2 <= times_3;

      product_a[lane] <= word_t'((34'(times_473) <<< 7) + 34'(times_3_2));
      product_b[lane] <= word_t'(34'(times_3135) <<< 3);
      product_c[lane] <= word_t'((34'(times_45) <<< 10) + 34'(times_261));
    end
  end

  logic [3:0] index_2, index_3;

  always_ff @(posedge clk) begin
    index_2 <= index_1;
    index_3 <= index_2;
    index_4 <= index_3;
  end

  // Term selection with signs. The first term is a product of re, the second
  // a product of im.
  //   index 1: re = ra - ib, im = rb + ia    index 6: re = -rc - ic, im = rc - ic
  //   index 2: re = rc - ic, im = rc + ic    index 9: re = -ra + ib, im = -rb - ia
  //   index 3: re = rb - ia, im = ra + ib
  word_t re_x, re_y, im_x, im_y;
  logic  re_x_negative, re_y_negative, im_x_negative, im_y_negative;

  always_comb begin
    case (index_4)
      4'd2, 4'd6: {re_x, re_y, im_x, im_y} = {product_c[0], product_c[1], product_c[0], product_c[1]};
      4'd3:       {re_x, re_y, im_x, im_y} = {product_b[0], product_a[1], product_a[0], product_b[1]};
      default:    {re_x, re_y, im_x, im_y} = {product_a[0], product_b[1], product_b[0], product_a[1]};
    endcase
    re_x_negative = index_4 == 4'd6 || index_4 == 4'd9;
    re_y_negative = index_4 != 4'd9;
    im_x_negative = index_4 == 4'd9;
    im_y_negative = index_4 == 4'd6 || index_4 == 4'd9;
  end

  // A negated term is inverted here, and its +1 joins the rounding constant.
  word_t re_first, re_second, im_first, im_second;
  logic [1:0] re_carry, im_carry;

  always_ff @(posedge clk) begin
    re_first <= re_x ^ {34{re_x_negative}};
    re_second <= re_y ^ {34{re_y_negative}};
    im_first <= im_x ^ {34{im_x_negative}};
    im_second <= im_y ^ {34{im_y_negative}};
    re_carry <= 2'(re_x_negative) + 2'(re_y_negative);
    im_carry <= 2'(im_x_negative) + 2'(im_y_negative);
  end

  // sums, then bits 33..16 after adding 2^15
  word_t re_sum, im_sum;
  logic [1:0] re_carry_2, im_carry_2;

  always_ff @(posedge clk) begin
    re_sum <= re_first + re_second;
    im_sum <= im_first + im_second;
    re_carry_2 <= re_carry;
    im_carry_2 <= im_carry;
  end

  always_ff @(posedge clk) begin
    out_re <= 18'((re_sum + word_t'({1'b1, 13'd0, re_carry_2})) >> 16);
    out_im <= 18'((im_sum + word_t'({1'b1, 13'd0, im_carry_2})) >> 16);
  end

endmodule
