// Twelve-tap product sum of one lane component, y = rs(acc, 17 - E)
module pfb_tap_sum (
  input  logic               clk,
  input  logic [11:0][17:0]  sample, coefficient,
  input  logic signed [4:0]  exponent,      // lane exponent E, -8 to 8
  input  logic               live,          // low gives a zero sum
  output logic signed [25:0] sum            // ten clocks after the inputs
);

  // Multipliers
  logic signed [35:0] term [12];

  for (genvar i = 0; i < 12; i++) begin : multiplier
    dsp_multiply #(.LATENCY(3)) tap (
      .clk, .a($signed(sample[i])), .b($signed(coefficient[i])), .product(term[i])
    );
  end

  // Exponent and live flag along the pipeline
  logic signed [4:0] exponent_delay [1:7];
  logic [9:1]        live_delay;

  always_ff @(posedge clk) begin
    exponent_delay[1] <= exponent;
    live_delay[1] <= live;
    for (int k = 2; k <= 7; k++) exponent_delay[k] <= exponent_delay[k-1];
    live_delay[9:2] <= live_delay[8:1];
  end

  // Rounding constant 2^(16-E), in the low part for E >= 0 and in the high
  // part otherwise
  logic [16:0] round_low;
  logic [7:0]  round_high;

  always_ff @(posedge clk) begin
    round_low <= exponent_delay[4] >= 0 ? 17'd1 << (5'd16 - exponent_delay[4]) : '0;
    round_high <= exponent_delay[4] < 0 ? 8'd1 << (5'd31 - exponent_delay[4]) : '0;
  end

  // Adder tree. Every product is split at bit 17 and the two parts are
  // summed apart, which keeps each adder within 23 bits and the sum exact.
  logic [17:0]        low_1 [6];
  logic [18:0]        low_2 [3];
  logic [19:0]        low_3 [2];
  logic [20:0]        low_4;
  logic signed [19:0] high_1 [6];
  logic signed [20:0] high_2 [3];
  logic signed [21:0] high_3 [2];
  logic signed [22:0] high_4;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 6; k++) begin
      low_1[k] <= 18'(term[2*k][16:0]) + 18'(term[2*k+1][16:0]);
      high_1[k] <= 20'($signed(term[2*k][35:17])) + 20'($signed(term[2*k+1][35:17]));
    end

    for (int k = 0; k < 3; k++) begin
      low_2[k] <= 19'(low_1[2*k]) + 19'(low_1[2*k+1]);
      high_2[k] <= 21'(high_1[2*k]) + 21'(high_1[2*k+1]);
    end

    low_3[0] <= 20'(low_2[0]) + 20'(low_2[1]);
    low_3[1] <= 20'(low_2[2]) + 20'(round_low);
    high_3[0] <= 22'(high_2[0]) + 22'(high_2[1]);
    high_3[1] <= 22'(high_2[2]) + $signed({14'd0, round_high});

    low_4 <= 21'(low_3[0]) + 21'(low_3[1]);
    high_4 <= 23'(high_3[0]) + 23'(high_3[1]);
  end

  // Accumulator with the rounding constant, acc + 2^(16-E)
  logic signed [22:0] acc_high;
  logic [16:0]        acc_low;
  logic signed [39:0] acc;

  always_ff @(posedge clk) begin
    acc_high <= high_4 + $signed({19'd0, low_4[20:17]});
    acc_low <= low_4[16:0];
  end

  assign acc = {acc_high, acc_low};

  // Shift by 17 - E = 9 + scale, in steps of four and then of one
  logic [4:0]         scale;
  logic [2:0]         coarse_step;
  logic [1:0]         fine_early, fine;
  logic signed [28:0] coarse;

  assign scale = 5'd8 - exponent_delay[7];

  always_ff @(posedge clk) begin
    coarse_step <= scale[4:2];
    fine_early <= scale[1:0];

    coarse <= 29'(acc >>> (5'd9 + {coarse_step, 2'b00}));
    fine <= fine_early;

    if (!live_delay[9]) sum <= '0;
    else sum <= 26'(coarse >>> fine);
  end

endmodule
