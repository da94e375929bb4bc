// Gain, rounding and saturation of one filter output to a 14-bit word
module dac_scale (
  input  logic        clk,
  input  logic [25:0] sample,
  input  logic [15:0] gain,
  output logic [13:0] word,        // six clocks after the inputs
  output logic        clipped
);

  // w = (y*G + 2^15) >> 16 with y split at bit 8. The high part takes one
  // MULT18X18D and the 8-bit low part is multiplied in fabric. The low
  // product's bits below 8 never change w, because 2^15 is a multiple of
  // 2^8, so w = (high + (low >> 8) + 128) >> 8.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product_high;   // bits above 33 repeat the sign
  logic [23:0]        product_low;    // bits 7 to 0 never reach w
  /* verilator lint_on UNUSEDSIGNAL */

  // The block's pipeline register takes the place of a fabric register after
  // it, so the word still leaves six clocks after the inputs.
  dsp_multiply #(.LATENCY(3)) high_multiplier (
    .clk, .a($signed(sample[25:8])), .b($signed({2'b0, gain})), .product(product_high)
  );

  // Low product in the block's first two clocks
  logic [3:0][17:0] partial;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      partial[k] <= (sample[2*k] ? {2'b0, gain} : 18'd0) + (sample[2*k+1] ? {1'b0, gain, 1'b0} : 18'd0);
    product_low <= 24'(partial[0]) + 24'({partial[1], 2'b0}) + 24'({partial[2], 4'b0}) + {partial[3], 6'b0};
  end

  logic [16:0] low_rounded;

  always_ff @(posedge clk)
    low_rounded <= 17'(product_low[23:8]) + 17'd128;

  // w only needs its low 14 bits and whether it fits, so the sum is formed
  // in 22 bits and the bits above follow a clock later from the carry.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0]        low_sum;      // bits 7 to 0 only carry
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [12:0] high_top, top;
  logic [13:0]        low_word;

  always_ff @(posedge clk) begin
    low_sum <= {1'b0, product_high[21:0]} + 23'(low_rounded);
    high_top <= 13'($signed(product_high[33:22]));

    top <= high_top + $signed({12'd0, low_sum[22]});
    low_word <= low_sum[21:8];

    clipped <= top != {13{low_word[13]}};
    if (top == {13{low_word[13]}}) word <= low_word;
    else if (top[12]) word <= 14'h2000;
    else word <= 14'h1fff;
  end

endmodule
