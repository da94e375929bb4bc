// Behavioural model of the ECP5 ODDRX1F for simulation only
module ODDRX1F #(
  parameter string GSR = "ENABLED"
) (
  input  logic SCLK, RST, D0, D1,
  output logic Q
);
  timeunit 1ns;
  timeprecision 1ps;

  // D0 leaves in the high half of SCLK, D1 in the low half
  logic held_d1 = 1'b0;
  logic rising_q = 1'b0;
  logic falling_q = 1'b0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      held_d1 <= 1'b0;
      rising_q <= 1'b0;
    end else begin
      held_d1 <= D1;
      rising_q <= D0;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST)
      falling_q <= 1'b0;
    else
      falling_q <= held_d1;
  end

  assign Q = SCLK ? rising_q : falling_q;
endmodule
