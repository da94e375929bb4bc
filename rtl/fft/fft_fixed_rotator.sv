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
  output logic [17:0] out_re, out_im      // eight clocks after the inputs
);

  typedef logic [33:0] word_t;

  function automatic word_t shifted(logic [17:0] value, int shift);
    shifted = word_t'($signed(value)) << shift;
  endfunction

  // input register
  logic [17:0] re_1, im_1;
  logic [3:0]  index_1;

  always_ff @(posedge clk) begin
    re_1 <= in_re;
    im_1 <= in_im;
    index_1 <= index;
  end

  // Constant products in three adder levels. The digits are the canonical
  // signed forms a = 2^16 - 2^12 - 2^10 + 2^7 + 2^2 - 1,
  // b = 2^15 - 2^13 + 2^9 - 2^3 and c = 2^16 - 2^14 - 2^12 + 2^10 + 2^8 + 2^2 + 1.
  word_t product_a [2], product_b [2], product_c [2];
  logic [3:0] index_4;

  for (genvar lane = 0; lane < 2; lane++) begin : constant_product
    logic [17:0] x;
    word_t a_pair [3], b_pair [2], c_pair [4];
    word_t a_level [2], b_level, c_level [2];

    assign x = lane == 0 ? re_1 : im_1;

    always_ff @(posedge clk) begin
      a_pair[0] <= shifted(x, 16) - shifted(x, 12);
      a_pair[1] <= shifted(x, 7) - shifted(x, 10);
      a_pair[2] <= shifted(x, 2) - shifted(x, 0);
      b_pair[0] <= shifted(x, 15) - shifted(x, 13);
      b_pair[1] <= shifted(x, 9) - shifted(x, 3);
      c_pair[0] <= shifted(x, 16) - shifted(x, 14);
      c_pair[1] <= shifted(x, 10) - shifted(x, 12);
      c_pair[2] <= shifted(x, 8) + shifted(x, 2);
      c_pair[3] <= shifted(x, 0);

      a_level[0] <= a_pair[0] + a_pair[1];
      a_level[1] <= a_pair[2];
      b_level <= b_pair[0] + b_pair[1];
      c_level[0] <= c_pair[0] + c_pair[1];
      c_level[1] <= c_pair[2] + c_pair[3];

      product_a[lane] <= a_level[0] + a_level[1];
      product_b[lane] <= b_level;
      product_c[lane] <= c_level[0] + c_level[1];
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

  logic [17:0] re_rounded, im_rounded;

  always_ff @(posedge clk) begin
    re_rounded <= 18'((re_sum + word_t'({1'b1, 13'd0, re_carry_2})) >> 16);
    im_rounded <= 18'((im_sum + word_t'({1'b1, 13'd0, im_carry_2})) >> 16);
    out_re <= re_rounded;
    out_im <= im_rounded;
  end

endmodule
