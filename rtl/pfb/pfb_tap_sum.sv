// Twelve-tap product sum of one lane component, y = rs(acc, 17 - E)
module pfb_tap_sum #(
  parameter logic [59:0] COEFFICIENT_BITS = {12{5'd17}}  // |h| < 2^bits, five bits a tap
) (
  input  logic               clk,
  input  logic [11:0][17:0]  sample, coefficient,   // into the multiplier registers
  input  logic signed [4:0]  exponent,      // lane exponent E, -8 to 8
  input  logic               live,          // low gives a zero sum
  output logic signed [25:0] sum            // nine clocks after the inputs
);

  // The products are bounded by the coefficients, |x' h| < 2^(17 + bits),
  // and the whole sum by 2^34 because the ROM checks that the twelve
  // magnitudes of every phase add up to less than 2^17. Each adder is
  // therefore only as wide as its operands need, and wrapping at SUM_WIDTH
  // never happens.
  localparam int SUM_WIDTH = 35;

  function automatic int term_width(int i);
    return 18 + int'(COEFFICIENT_BITS[5*i +: 5]);
  endfunction

  function automatic int grown(int a, int b);
    grown = (a > b ? a : b) + 1;
    if (grown > SUM_WIDTH) grown = SUM_WIDTH;
  endfunction

  function automatic int pair_width(int k);
    return grown(term_width(k), term_width(11 - k));
  endfunction

  function automatic int quad_width(int k);
    return grown(pair_width(2*k), pair_width(2*k+1));
  endfunction

  // Multipliers
  logic signed [35:0] term [12];

  for (genvar i = 0; i < 12; i++) begin : multiplier
    dsp_multiply #(.LATENCY(3)) tap (
      .clk, .a($signed(sample[i])), .b($signed(coefficient[i])), .product(term[i])
    );
  end

  // Exponent and live flag along the pipeline
  logic signed [4:0] exponent_delay [1:6];
  logic [8:1]        live_delay;

  always_ff @(posedge clk) begin
    exponent_delay[1] <= exponent;
    live_delay[1] <= live;
    for (int k = 2; k <= 6; k++) exponent_delay[k] <= exponent_delay[k-1];
    live_delay[8:2] <= live_delay[7:1];
  end

  // Adder tree. Taps k and 11 - k are paired, since their coefficients are
  // alike in size.
  for (genvar k = 0; k < 6; k++) begin : level_1
    localparam int WIDTH = pair_width(k);
    logic signed [WIDTH-1:0] total;

    always_ff @(posedge clk)
      total <= WIDTH'($signed(term[k][term_width(k)-1:0]))
             + WIDTH'($signed(term[11-k][term_width(11-k)-1:0]));
  end

  for (genvar k = 0; k < 3; k++) begin : level_2
    localparam int WIDTH = quad_width(k);
    logic signed [WIDTH-1:0] total;

    always_ff @(posedge clk)
      total <= WIDTH'(level_1[2*k].total) + WIDTH'(level_1[2*k+1].total);
  end

  localparam int OUTER_WIDTH = grown(quad_width(0), quad_width(1));
  localparam int INNER_WIDTH = quad_width(2);

  logic signed [OUTER_WIDTH-1:0] outer_taps;
  logic signed [INNER_WIDTH-1:0] inner_taps;
  logic signed [SUM_WIDTH-1:0]   acc;

  always_ff @(posedge clk) begin
    outer_taps <= OUTER_WIDTH'(level_2[0].total) + OUTER_WIDTH'(level_2[1].total);
    inner_taps <= level_2[2].total;
    acc <= SUM_WIDTH'(outer_taps) + SUM_WIDTH'(inner_taps);
  end

  // Shift by 16 - E = 8 + scale, in steps of four and then of one, which
  // leaves the sum at twice its scale, and round by adding the low bit to
  // the rest. That equals rs(acc, 17 - E).
  logic [4:0]         scale;
  logic [2:0]         coarse_step;
  logic [1:0]         fine_early, fine;
  logic signed [26:0] coarse, doubled;

  assign scale = 5'd8 - exponent_delay[6];
  assign doubled = coarse >>> fine;

  always_ff @(posedge clk) begin
    coarse_step <= scale[4:2];
    fine_early <= scale[1:0];

    coarse <= 27'(acc >>> (5'd8 + {coarse_step, 2'b00}));
    fine <= fine_early;

    if (!live_delay[8]) sum <= '0;
    else sum <= doubled[26:1] + 26'(doubled[0]);
  end

endmodule
