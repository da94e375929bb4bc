// Signed 14x18 product in LUTs and carry chains, radix-4 Booth, three clocks
module lut_multiply (
  input  logic               clk,
  input  logic signed [13:0] a,
  input  logic signed [17:0] b,
  output logic signed [31:0] product   // three clocks after a and b
);

  // Booth digits of a

  localparam int DIGITS = 7;

  logic [14:0]        a_extended;
  logic signed [18:0] row [DIGITS];
  logic [DIGITS-1:0]  negative;

  assign a_extended = {a, 1'b0};

  // A negative row is the inverse of its magnitude. The +1 that completes the
  // negation goes into a zero bit of a later sum, below the shifted operand.
  always_comb
    for (int k = 0; k < DIGITS; k++) begin
      logic [2:0]         digit;
      logic signed [18:0] magnitude;
      digit = a_extended[2*k +: 3];
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 19'(b);
        3'b011, 3'b100:                 magnitude = {b, 1'b0};
        default:                        magnitude = '0;
      endcase
      negative[k] = digit[2];
      row[k] = digit[2] ? ~magnitude : magnitude;
    end

  // Rows in pairs

  logic signed [21:0] pair [3];
  logic signed [19:0] top;
  logic [5:0]         negative_1;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++)
      pair[j] <= 22'(row[2*j]) + (22'(row[2*j+1]) <<< 2);
    top <= 20'(row[6]) + 20'(negative[6]);
    negative_1 <= negative[5:0];
  end

  // Pairs in halves, the low one at bit 0 and the high one at bit 8

  logic signed [25:0] low, high;
  logic [1:0]         negative_2;

  always_ff @(posedge clk) begin
    low <= 26'(pair[0]) + 26'($signed({pair[1], 1'b0, negative_1[1], 1'b0, negative_1[0]}));
    high <= 26'(pair[2]) + 26'($signed({top, 1'b0, negative_1[5], 1'b0, negative_1[4]}));
    negative_2 <= negative_1[3:2];
  end

  // Final sum

  always_ff @(posedge clk)
    product <= 32'(low) + 32'({high, 1'b0, negative_2[1], 1'b0, negative_2[0], 4'd0});

endmodule
