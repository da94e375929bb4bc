// Behavioural model of the ECP5 CLKDIVF for simulation only
module CLKDIVF #(
  parameter string GSR = "DISABLED",
  parameter string DIV = "2.0"
) (
  input  logic CLKI, RST, ALIGNWD,
  output logic CDIVX
);
  timeunit 1ns;
  timeprecision 1ps;

  // Divide by two only. RST holds CDIVX low, and the first rising CLKI edge
  // after it raises CDIVX. Word alignment by ALIGNWD is not modelled.
  initial begin
    if (DIV != "2.0")
      $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
  end

  always @(posedge ALIGNWD)
    $fatal(1, "CLKDIVF model: ALIGNWD is not modelled");

  // Nonblocking, so that logic on CLKI sees CDIVX as it was before this edge
  initial CDIVX = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST)
      CDIVX <= 1'b0;
    else
      CDIVX <= !CDIVX;
  end
endmodule
