// Output arithmetic of one engine: two interpolated sine lookups, the amplitude
// products that give u = p + q and v = p - q, and the crossfade or fade weight.
// It takes one tone per clock and has no state of its own, so the result for a
// tone leaves ENGINE_LATENCY clocks after its frame enters. The amplitudes and
// the weight index arrive SIDE_LEAD clocks ahead of the rest of the frame and
// wait in block RAM until the products need them.
module tone_engine
  import tone_pkg::*;
#(
  parameter SINE_FILE = "rtl/tone/quarter_sine.hex",
  parameter WEIGHT_FILE = "rtl/tone/crossfade_weight.hex",
  parameter int SIDE_LEAD = 0,
  // 3 holds the sine data a clock longer next to the block RAM for the fast
  // clock. 2 registers the narrower index once more instead.
  parameter int ROM_LATENCY = 3
) (
  input  logic         clk, rst,
  input  tone_lookup_t frame_in,
  input  tone_side_t   side_in,
  output logic [7:0]   bin_home, bin_other,
  output logic         other_valid,
  output logic [17:0]  u_home_re, u_home_im, v_home_re, v_home_im,
  output logic [17:0]  u_other_re, u_other_im, v_other_re, v_other_im
);

  // Signal names end in the clock at which they are registered, counted from
  // frame_in. Every product takes three clocks. The interpolation products
  // are built in LUTs, which keeps the engine at eight MULT18X18D.

  // (value + 2^(shift-1)) >>> shift, written as an increment by the bit
  // below the cut so that the adder covers only the bits kept
  function automatic logic signed [35:0] rounded(input logic signed [35:0] value, input int shift);
    return (value >>> shift) + 36'(value[shift - 1]);
  endfunction

  // Side data carried along the arithmetic

  typedef struct packed {
    logic       en;
    logic [7:0] home;
    logic       weighted;
    logic       crossing;
    logic       dir;
  } placement_t;

  localparam int LAST = ENGINE_LATENCY - 1;

  logic [15:0] weight_table [0:15];
  initial $readmemh(WEIGHT_FILE, weight_table);

  placement_t  placement [1:LAST];
  tone_side_t  side_8;
  logic [3:0]  weight_index_at [9:13];
  logic [15:0] weight_at_14;

  always_ff @(posedge clk) begin
    placement[1] <= '{frame_in.en, frame_in.home, frame_in.weighted, frame_in.crossing, frame_in.dir};
    for (int stage = 2; stage <= LAST; stage++)
      placement[stage] <= placement[stage-1];
  end

  tone_delay #(.WIDTH($bits(tone_side_t)), .DEPTH(SIDE_LEAD + 8), .BLOCK_RAM(1'b1)) side_delay (
    .clk, .in(side_in), .out(side_8)
  );

  always_ff @(posedge clk) begin
    weight_index_at[9] <= side_8.weight_index;
    for (int stage = 10; stage <= 13; stage++)
      weight_index_at[stage] <= weight_index_at[stage-1];
    weight_at_14 <= weight_table[weight_index_at[13]];
  end

  // Lookup 0 at phi gives p with a, lookup 1 at phi + delta gives q with b

  for (genvar k = 0; k < 2; k++) begin : lookup
    // The low three phase bits lie below the interpolation step and are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] theta;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [10:0] index_1;
    logic [1:0]  quadrant [1:8];
    logic signed [15:0] fraction_1;

    assign theta = k == 0 ? frame_in.phi : frame_in.phi + {frame_in.delta, 16'd0};

    always_ff @(posedge clk) begin
      index_1 <= theta[29:19];
      quadrant[1] <= theta[31:30];
      fraction_1 <= $signed({~theta[18], theta[17:3]});
      for (int stage = 2; stage <= 8; stage++)
        quadrant[stage] <= quadrant[stage-1];
    end

    // Table read and the angle t = (d*51472 + 2^17) >> 18

    logic [10:0] index_read;
    logic [16:0] sine_4, cosine_4;

    if (ROM_LATENCY == 3) begin : index_now
      assign index_read = index_1;
    end else begin : index_later
      always_ff @(posedge clk)
        index_read <= index_1;
    end

    tone_sine_rom #(.TABLE_FILE(SINE_FILE), .LATENCY(ROM_LATENCY)) rom (
      .clk, .index(index_read), .sine(sine_4), .cosine(cosine_4)
    );

    // The constant product is built from shifts to save a multiplier
    // (51472 = 16 * 3217 and 3217 = 2^11 + 2^10 + 2^7 + 2^4 + 1).
    logic signed [28:0] angle_high_2, angle_low_2, angle_round_2, angle_sum;
    // |t| <= 6434, so 14 bits hold it
    logic signed [13:0] angle_3, angle_4;

    always_ff @(posedge clk) begin
      angle_high_2 <= (29'(fraction_1) <<< 11) + (29'(fraction_1) <<< 10);
      angle_low_2 <= (29'(fraction_1) <<< 7) + (29'(fraction_1) <<< 4);
      angle_round_2 <= 29'(fraction_1) + 29'sd8192;
    end

    assign angle_sum = angle_high_2 + angle_low_2 + angle_round_2;

    always_ff @(posedge clk) begin
      angle_3 <= 14'(angle_sum >>> 14);
      angle_4 <= angle_3;
    end

    // Interpolation

    // Bits below 23 only carry into the bits that are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [31:0] cosine_product_7, sine_product_7;
    /* verilator lint_on UNUSEDSIGNAL */

    lut_multiply cosine_product (
      .clk, .a(angle_4), .b($signed({1'b0, cosine_4})), .product(cosine_product_7)
    );

    lut_multiply sine_product (
      .clk, .a(angle_4), .b($signed({1'b0, sine_4})), .product(sine_product_7)
    );

    logic [16:0] sine_at [5:7];
    logic [16:0] cosine_at [5:7];

    always_ff @(posedge clk) begin
      sine_at[5] <= sine_4;
      cosine_at[5] <= cosine_4;
      for (int stage = 6; stage <= 7; stage++) begin
        sine_at[stage] <= sine_at[stage-1];
        cosine_at[stage] <= cosine_at[stage-1];
      end
    end

    // With q = product >> 23, the rounded step (product + 2^23) >> 24 is
    // (q + 1) >> 1. It is folded into one add: s0 + ((q + 1) >> 1) is
    // (2*s0 + 1 + q) >> 1, and c0 - ((q + 1) >> 1) is (2*c0 - q) >> 1.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] sine_twice, cosine_twice;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] sine_8, cosine_8;

    assign sine_twice = $signed({1'b0, sine_at[7], 1'b1}) + 19'($signed(cosine_product_7[31:23]));
    assign cosine_twice = $signed({1'b0, cosine_at[7], 1'b0}) - 19'($signed(sine_product_7[31:23]));

    always_ff @(posedge clk) begin
      sine_8 <= sine_twice[18:1];
      cosine_8 <= cosine_twice[18:1];
    end

    // Quadrant

    logic signed [17:0] real_9, imag_9, amp_9;

    always_ff @(posedge clk) begin
      case (quadrant[8])
        2'd0: begin real_9 <= cosine_8;  imag_9 <= sine_8;    end
        2'd1: begin real_9 <= -sine_8;   imag_9 <= cosine_8;  end
        2'd2: begin real_9 <= -cosine_8; imag_9 <= -sine_8;   end
        2'd3: begin real_9 <= sine_8;    imag_9 <= -cosine_8; end
      endcase
      amp_9 <= $signed({2'b0, k == 0 ? side_8.amp_i : side_8.amp_q});
    end

    // Amplitude

    logic signed [35:0] real_product_12, imag_product_12;
    logic signed [17:0] real_13, imag_13;

    dsp_multiply #(.LATENCY(3)) real_product (.clk, .a(amp_9), .b(real_9), .product(real_product_12));
    dsp_multiply #(.LATENCY(3)) imag_product (.clk, .a(amp_9), .b(imag_9), .product(imag_product_12));

    always_ff @(posedge clk) begin
      real_13 <= 18'(rounded(real_product_12, 17));
      imag_13 <= 18'(rounded(imag_product_12, 17));
    end
  end

  // u and v, then the weight, in the order u_re, u_im, v_re, v_im

  logic signed [17:0] weight_14;
  logic signed [17:0] part_18 [4];
  logic signed [17:0] sum_18 [4];

  assign weight_14 = $signed({2'b0, weight_at_14});

  for (genvar n = 0; n < 4; n++) begin : component
    logic signed [17:0] p_13, q_13;
    logic signed [17:0] sum_14, sum_15, sum_16, sum_17;
    logic signed [35:0] product_17;

    assign p_13 = n % 2 == 0 ? lookup[0].real_13 : lookup[0].imag_13;
    assign q_13 = n % 2 == 0 ? lookup[1].real_13 : lookup[1].imag_13;

    always_ff @(posedge clk) begin
      sum_14 <= n < 2 ? p_13 + q_13 : p_13 - q_13;
      sum_15 <= sum_14;
      sum_16 <= sum_15;
      sum_17 <= sum_16;
    end

    dsp_multiply #(.LATENCY(3)) weighting (.clk, .a(weight_14), .b(sum_14), .product(product_17));

    always_ff @(posedge clk) begin
      part_18[n] <= 18'(rounded(product_17, 16));
      sum_18[n] <= sum_17;
    end
  end

  // Split between home and other bin

  logic signed [17:0] home_value [4];
  logic signed [17:0] other_value [4];
  placement_t last;
  assign last = placement[LAST];

  always_comb
    for (int n = 0; n < 4; n++) begin
      if (!last.en) begin
        home_value[n] = '0;
        other_value[n] = '0;
      end else if (last.crossing) begin
        home_value[n] = sum_18[n] - part_18[n];
        other_value[n] = part_18[n];
      end else if (last.weighted) begin
        home_value[n] = part_18[n];
        other_value[n] = '0;
      end else begin
        home_value[n] = sum_18[n];
        other_value[n] = '0;
      end
    end

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_home <= '0;
      bin_other <= '0;
      other_valid <= 1'b0;
      {u_home_re, u_home_im, v_home_re, v_home_im} <= '0;
      {u_other_re, u_other_im, v_other_re, v_other_im} <= '0;
    end else begin
      bin_home <= last.en ? last.home : 8'd0;
      bin_other <= !(last.en && last.crossing) ? 8'd0
                 : last.dir ? last.home - 8'd1 : last.home + 8'd1;
      other_valid <= last.en && last.crossing;
      u_home_re <= home_value[0];
      u_home_im <= home_value[1];
      v_home_re <= home_value[2];
      v_home_im <= home_value[3];
      u_other_re <= other_value[0];
      u_other_im <= other_value[1];
      v_other_re <= other_value[2];
      v_other_im <= other_value[3];
    end
  end

endmodule
