// Gain, rounding and saturation of one filter output to a 14-bit word
module dac_scale (
  input  logic        clk,
  input  logic [25:0] sample,
  input  logic [15:0] gain,
  output logic [13:0] word,        // six clocks after the inputs
  output logic        clipped
);

  // w = (y*G + 2^15) >> 16 with y split at bit 9 and one multiplier per
  // part. The low product's bits below 9 never change w, because 2^15 is a
  // multiple of 2^9, so w = (high + (low >> 9) + 64) >> 7.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product_high, product_low;   // bits above 33 and 24 repeat the sign
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [33:0] high;
  logic [16:0]        low_rounded;

  dsp_multiply high_multiplier (
    .clk, .a(18'($signed(sample[25:9]))), .b($signed({2'b0, gain})), .product(product_high)
  );

  dsp_multiply low_multiplier (
    .clk, .a($signed({9'd0, sample[8:0]})), .b($signed({2'b0, gain})), .product(product_low)
  );

  always_ff @(posedge clk) begin
    high <= product_high[33:0];
    low_rounded <= 17'(product_low[24:9]) + 17'd64;
  end

  // w only needs its low 14 bits and whether it fits, so the sum is formed
  // in 21 bits and the bits above follow a clock later from the carry.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [21:0]        low_sum;      // bits 6 to 0 only carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [12:0] high_top, top;
  logic [13:0]        low_word;

  always_ff @(posedge clk) begin
    low_sum <= {1'b0, high[20:0]} + 22'(low_rounded);
    high_top <= high[33:21];

    top <= high_top + $signed({12'd0, low_sum[21]});
    low_word <= low_sum[20:7];

    clipped <= top != {13{low_word[13]}};
    if (top == {13{low_word[13]}}) word <= low_word;
    else if (top[12]) word <= 14'h2000;
    else word <= 14'h1fff;
  end

endmodule
