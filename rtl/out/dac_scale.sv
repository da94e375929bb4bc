// Gain, rounding and saturation of one filter output to a 14-bit word
module dac_scale (
  input  logic        clk,
  input  logic [20:0] sample,      // multiplier operand registers
  input  logic [15:0] gain,
  output logic [13:0] word,        // five clocks after the operands
  output logic        clipped
);

  // w = (y*G + 2^11) >> 12. The multiplier takes y >> 3, and the three low
  // bits of y times G are added in LUTs together with the rounding constant.
  logic signed [34:0] product_high, product_delayed;
  logic [17:0]        low_first;
  logic [18:0]        low_second;
  logic [19:0]        low_total;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]        lower;        // only its carry is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [25:0] upper, scaled;

  always_ff @(posedge clk) begin
    product_high <= $signed(sample[20:3]) * $signed({1'b0, gain});
    low_first <= (sample[0] ? 18'(gain) : 18'd0) + 18'd2048;
    low_second <= (sample[1] ? 19'(gain) << 1 : 19'd0) + (sample[2] ? 19'(gain) << 2 : 19'd0);

    product_delayed <= product_high;
    low_total <= 20'(low_first) + 20'(low_second);

    // (8*product + low) split at bit 12
    lower <= {1'b0, product_delayed[8:0], 3'b000} + {1'b0, low_total[11:0]};
    upper <= 26'(product_delayed[34:9]) + $signed({18'd0, low_total[19:12]});

    scaled <= upper + 26'(lower[12]);

    if (scaled > 26'sd8191) word <= 14'h1fff;
    else if (scaled < -26'sd8192) word <= 14'h2000;
    else word <= scaled[13:0];
    clipped <= scaled > 26'sd8191 || scaled < -26'sd8192;
  end

endmodule
