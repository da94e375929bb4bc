// Single-tone generator on dac_slow, two samples per clock, SINGLE_LATENCY = 16 clocks from inputs to words.
//
// The phase restarts at 0 on the clock where enable rises and advances by F per
// sample, so the pair of a clock sits at phase and phase + F. Each sample needs a
// cosine at its phase and a sine at the phase plus delta, and each of these four
// lookups interpolates only the one table value its quadrant asks for. The
// interpolation products are built in fabric, and the amplitude terms and the
// four amplitude products use MULT18X18D blocks.
module single_tone (
  input  logic              clk, rst, enable,
  input  logic [31:0]       freq,
  input  logic [15:0]       amp,
  input  logic [15:0]       gamma,
  input  logic [15:0]       delta,
  output logic [1:0][13:0]  i_word, q_word,
  output logic [1:0]        clip
);

  // Read by the output stage and the testbenches
  /* verilator lint_off UNUSEDPARAM */
  localparam int SINGLE_LATENCY = 16;
  /* verilator lint_on UNUSEDPARAM */

  // Signal names end in the clock at which they are registered, counted from
  // the inputs.

  // Settings

  logic        enable_1, enable_2;
  logic [31:0] freq_1, freq_2;
  logic [15:0] amp_1, gamma_1, delta_1, delta_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_1 <= 1'b0;
      enable_2 <= 1'b0;
    end else begin
      enable_1 <= enable;
      enable_2 <= enable_1;
    end
    freq_1 <= freq;
    amp_1 <= amp;
    gamma_1 <= gamma;
    delta_1 <= delta;
    freq_2 <= freq_1;
    delta_2 <= delta_1;
  end

  // Phase of sample 0. The register is cleared while the clock before was
  // disabled, which makes the first enabled clock start at phase 0.

  logic [31:0] phase_2;

  always_ff @(posedge clk)
    if (rst || !enable_2)
      phase_2 <= '0;
    else
      phase_2 <= phase_2 + {freq_2[30:0], 1'b0};

  logic [31:0] theta_3 [2][2];

  always_ff @(posedge clk) begin
    theta_3[0][0] <= phase_2;
    theta_3[0][1] <= phase_2 + {delta_2, 16'd0};
    theta_3[1][0] <= phase_2 + freq_2;
    theta_3[1][1] <= phase_2 + freq_2 + {delta_2, 16'd0};
  end

  // Amplitude terms a and b

  logic signed [35:0] gamma_product_4;
  logic [15:0] amp_at [2:4];
  logic [15:0] amp_i_5, amp_q_5;

  dsp_multiply #(.LATENCY(3)) gamma_product (
    .clk, .a($signed({2'b00, amp_1})), .b(18'($signed(gamma_1))), .product(gamma_product_4)
  );

  wire signed [35:0] amp_scaled_4 = $signed({4'd0, amp_at[4], 16'd0}) + 36'sd65536;
  // The sums are never negative and stay below 2^33, so bits 32 to 17 are the result.
  /* verilator lint_off UNUSEDSIGNAL */
  wire signed [35:0] amp_i_sum_4 = amp_scaled_4 + gamma_product_4;
  wire signed [35:0] amp_q_sum_4 = amp_scaled_4 - gamma_product_4;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk) begin
    amp_at[2] <= amp_1;
    amp_at[3] <= amp_at[2];
    amp_at[4] <= amp_at[3];
    amp_i_5 <= amp_i_sum_4[32:17];
    amp_q_5 <= amp_q_sum_4[32:17];
  end

  // a and b wait for the lookups, which deliver at clock 11
  logic [15:0] amp_i_at [6:11];
  logic [15:0] amp_q_at [6:11];
  logic        enable_at [3:15];

  always_ff @(posedge clk) begin
    amp_i_at[6] <= amp_i_5;
    amp_q_at[6] <= amp_q_5;
    for (int stage = 7; stage <= 11; stage++) begin
      amp_i_at[stage] <= amp_i_at[stage-1];
      amp_q_at[stage] <= amp_q_at[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      for (int stage = 3; stage <= 15; stage++)
        enable_at[stage] <= 1'b0;
    else begin
      enable_at[3] <= enable_2;
      for (int stage = 4; stage <= 15; stage++)
        enable_at[stage] <= enable_at[stage-1];
    end
  end

  // Lookups: sample s, k = 0 cosine at phi, k = 1 sine at phi + delta

  for (genvar s = 0; s < 2; s++) begin : sample
    logic signed [17:0] value_11 [2];

    for (genvar k = 0; k < 2; k++) begin : lookup
      // The low three phase bits lie below the interpolation step and are dropped.
      /* verilator lint_off UNUSEDSIGNAL */
      logic [31:0] theta;
      /* verilator lint_on UNUSEDSIGNAL */
      logic [10:0] index_4;
      logic [1:0]  quadrant [4:10];
      logic signed [15:0] fraction_4;

      assign theta = theta_3[s][k];

      always_ff @(posedge clk) begin
        index_4 <= theta[29:19];
        quadrant[4] <= theta[31:30];
        fraction_4 <= $signed({~theta[18], theta[17:3]});
        for (int stage = 5; stage <= 10; stage++)
          quadrant[stage] <= quadrant[stage-1];
      end

      // Table words at clock 6

      logic [16:0] sine_6, cosine_6;

      tone_sine_rom rom (.clk, .index(index_4), .sine(sine_6), .cosine(cosine_6));

      // t = (d*51472 + 2^17) >> 18, with 51472 = 16 * 3217 built from shifts

      logic signed [28:0] angle_high_5, angle_low_5, angle_round_5, angle_sum;
      logic signed [13:0] angle_6;

      always_ff @(posedge clk) begin
        angle_high_5 <= (29'(fraction_4) <<< 11) + (29'(fraction_4) <<< 10);
        angle_low_5 <= (29'(fraction_4) <<< 7) + (29'(fraction_4) <<< 4);
        angle_round_5 <= 29'(fraction_4) + 29'sd8192;
      end

      assign angle_sum = angle_high_5 + angle_low_5 + angle_round_5;

      always_ff @(posedge clk)
        angle_6 <= 14'(angle_sum >>> 14);

      // The cosine of quadrants 0 and 2 and the sine of quadrants 1 and 3 come
      // from c1, the others from s1.
      wire use_cosine = quadrant[6][0] == (k == 1);

      logic [16:0] base_7, factor_7;
      logic        subtract_7, negative_7;
      logic [12:0] angle_magnitude_7;
      logic [18:0] factor_triple_7;

      always_ff @(posedge clk) begin
        base_7 <= use_cosine ? cosine_6 : sine_6;
        factor_7 <= use_cosine ? sine_6 : cosine_6;
        factor_triple_7 <= (19'(use_cosine ? sine_6 : cosine_6) << 1) + 19'(use_cosine ? sine_6 : cosine_6);
        subtract_7 <= use_cosine;
        negative_7 <= angle_6 < 0;
        angle_magnitude_7 <= 13'(angle_6 < 0 ? -angle_6 : angle_6);
      end

      // Fabric product |t| * factor in radix 4, seven digits in two adder levels

      logic [31:0] digit_term [7];
      logic [31:0] pair_sum_8 [4];
      logic [31:0] magnitude_9;

      always_comb
        for (int digit = 0; digit < 7; digit++) begin
          case (2'(angle_magnitude_7 >> (2 * digit)))
            2'd0: digit_term[digit] = '0;
            2'd1: digit_term[digit] = 32'(factor_7) << (2 * digit);
            2'd2: digit_term[digit] = 32'(factor_7) << (2 * digit + 1);
            2'd3: digit_term[digit] = 32'(factor_triple_7) << (2 * digit);
          endcase
        end

      always_ff @(posedge clk) begin
        pair_sum_8[0] <= digit_term[0] + digit_term[1];
        pair_sum_8[1] <= digit_term[2] + digit_term[3];
        pair_sum_8[2] <= digit_term[4] + digit_term[5];
        pair_sum_8[3] <= digit_term[6];
        magnitude_9 <= (pair_sum_8[0] + pair_sum_8[1]) + (pair_sum_8[2] + pair_sum_8[3]);
      end

      logic        negative_at [8:9];
      logic        subtract_at [8:10];
      logic [16:0] base_at [8:10];

      always_ff @(posedge clk) begin
        negative_at[8] <= negative_7;
        negative_at[9] <= negative_at[8];
        subtract_at[8] <= subtract_7;
        base_at[8] <= base_7;
        for (int stage = 9; stage <= 10; stage++) begin
          subtract_at[stage] <= subtract_at[stage-1];
          base_at[stage] <= base_at[stage-1];
        end
      end

      // (t * factor + 2^23) >> 24, then c1 or s1 and the quadrant's sign

      logic signed [32:0] product_signed;
      logic signed [7:0]  step_10;
      logic signed [17:0] interpolated;

      assign product_signed = negative_at[9] ? -$signed({1'b0, magnitude_9}) : $signed({1'b0, magnitude_9});

      always_ff @(posedge clk)
        step_10 <= 8'((product_signed + 33'sd8388608) >>> 24);

      assign interpolated = subtract_at[10] ? $signed({1'b0, base_at[10]}) - 18'(step_10)
                                            : $signed({1'b0, base_at[10]}) + 18'(step_10);

      // cosine: negative in quadrants 1 and 2; sine: negative in quadrants 2 and 3
      wire negate = k == 0 ? quadrant[10][1] ^ quadrant[10][0] : quadrant[10][1];

      always_ff @(posedge clk)
        value_11[k] <= negate ? -interpolated : interpolated;
    end

    // Amplitude products, rounding and saturation

    logic signed [35:0] i_product_14, q_product_14;

    dsp_multiply #(.LATENCY(3)) i_product (
      .clk, .a($signed({2'b00, amp_i_at[11]})), .b(value_11[0]), .product(i_product_14)
    );

    dsp_multiply #(.LATENCY(3)) q_product (
      .clk, .a($signed({2'b00, amp_q_at[11]})), .b(value_11[1]), .product(q_product_14)
    );

    logic signed [16:0] i_scaled_15, q_scaled_15;

    always_ff @(posedge clk) begin
      i_scaled_15 <= 17'((i_product_14 + 36'sd262144) >>> 19);
      q_scaled_15 <= 17'((q_product_14 + 36'sd262144) >>> 19);
    end

    wire i_high = i_scaled_15 > 17'sd8191, i_low = i_scaled_15 < -17'sd8192;
    wire q_high = q_scaled_15 > 17'sd8191, q_low = q_scaled_15 < -17'sd8192;

    always_ff @(posedge clk) begin
      if (rst || !enable_at[15]) begin
        i_word[s] <= '0;
        q_word[s] <= '0;
        clip[s] <= 1'b0;
      end else begin
        i_word[s] <= i_high ? 14'h1FFF : i_low ? 14'h2000 : i_scaled_15[13:0];
        q_word[s] <= q_high ? 14'h1FFF : q_low ? 14'h2000 : q_scaled_15[13:0];
        clip[s] <= i_high || i_low || q_high || q_low;
      end
    end
  end

endmodule
