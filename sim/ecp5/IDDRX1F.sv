// Behavioural model of the ECP5 IDDRX1F for simulation only
module IDDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic D, SCLK, RST,
  output logic Q0, Q1
);
  timeunit 1ns;
  timeprecision 1ps;

  // Q0 and Q1 are the bits taken at one rising edge and the falling edge
  // after it, presented together at the next rising edge.
  logic rising_data = 1'b0;
  logic falling_data = 1'b0;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      rising_data <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rising_data <= D;
      Q0 <= rising_data;
      Q1 <= falling_data;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST)
      falling_data <= 1'b0;
    else
      falling_data <= D;
  end
endmodule
