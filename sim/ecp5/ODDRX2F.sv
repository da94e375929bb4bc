// Behavioural model of the ECP5 ODDRX2F for simulation only
module ODDRX2F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK, ECLK, RST,
  input  logic D0, D1, D2, D3,
  output logic Q
);
  timeunit 1ns;
  timeprecision 1ps;

  // SCLK must be CDIVX of a CLKDIVF fed by ECLK. Its rising edge then comes
  // a delta after an ECLK rising edge, where this model sees SCLK still low
  // and starts the word taken at the previous SCLK edge: D0 and D1 in this
  // ECLK period, D2 and D3 in the next one.
  logic [3:0] word = '0;
  logic       falling_data = 1'b0;
  logic       next_rising = 1'b0;
  logic       next_falling = 1'b0;
  logic       rising_q = 1'b0;
  logic       falling_q = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST)
      word <= '0;
    else
      word <= {D3, D2, D1, D0};
  end

  always @(posedge ECLK or posedge RST) begin
    if (RST) begin
      rising_q <= 1'b0;
      falling_data <= 1'b0;
      next_rising <= 1'b0;
      next_falling <= 1'b0;
    end else if (!SCLK) begin
      rising_q <= word[0];
      falling_data <= word[1];
      next_rising <= word[2];
      next_falling <= word[3];
    end else begin
      rising_q <= next_rising;
      falling_data <= next_falling;
    end
  end

  always @(negedge ECLK or posedge RST) begin
    if (RST)
      falling_q <= 1'b0;
    else
      falling_q <= falling_data;
  end

  assign Q = ECLK ? rising_q : falling_q;
endmodule
