// Twelve-tap product sum of one lane component, rounded to 21 bits
module pfb_tap_sum (
  input  logic              clk,
  input  logic [11:0][17:0] sample, coefficient,   // multiplier operand registers
  input  logic              live,                  // with the operands, low gives a zero sum
  output logic [20:0]       sum                    // seven clocks after the operands
);

  // The sum is cleared so that it is zero even while the frame history is
  // still unwritten.
  logic [5:0] live_delay;

  always_ff @(posedge clk) live_delay <= {live_delay[4:0], live};

  // Products are split at bit 14. The upper parts are added modulo 2^21,
  // which is exact because the rounded sum always fits 21 bits, and the
  // lower parts are added exactly so that only their carry into bit 14
  // joins the result. No adder is wider than 21 bits. Each product is
  // registered twice, once at the multiplier and once near the adders.
  logic [34:0] product [12];
  logic [34:0] term [12];
  logic [20:0] high_1 [6];
  logic [20:0] high_2 [3];
  logic [20:0] high_3 [2];
  logic [20:0] high_4;
  logic [14:0] low_1 [6];
  logic [15:0] low_2 [3];
  logic [16:0] low_3 [2];
  logic [17:0] low_4;
  logic [3:0]  round_carry;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 12; i++) begin
      product[i] <= 35'($signed(sample[i]) * $signed(coefficient[i]));
      term[i] <= product[i];
    end

    for (int k = 0; k < 6; k++) begin
      high_1[k] <= term[2*k][34:14] + term[2*k+1][34:14];
      low_1[k] <= 15'(term[2*k][13:0]) + 15'(term[2*k+1][13:0]);
    end

    for (int k = 0; k < 3; k++) begin
      high_2[k] <= high_1[2*k] + high_1[2*k+1];
      low_2[k] <= 16'(low_1[2*k]) + 16'(low_1[2*k+1]);
    end

    high_3[0] <= high_2[0] + high_2[1];
    high_3[1] <= high_2[2];
    low_3[0] <= 17'(low_2[0]) + 17'(low_2[1]);
    low_3[1] <= 17'(low_2[2]);

    high_4 <= high_3[0] + high_3[1];
    low_4 <= 18'(low_3[0]) + 18'(low_3[1]);

    if (!live_delay[5]) sum <= '0;
    else sum <= high_4 + 21'(round_carry);
  end

  // carry of (low + 2^13) into bit 14
  assign round_carry = 4'((19'(low_4) + 19'd8192) >> 14);

endmodule
