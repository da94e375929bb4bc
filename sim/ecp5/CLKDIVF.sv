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

  initial begin
    if (DIV != "2.0")
      $fatal(1, "CLKDIVF model: DIV %s is not modelled", DIV);
  end

  // Nonblocking, so that logic on CLKI sees CDIVX as it was before this edge
  initial CDIVX = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST)
      CDIVX <= 1'b0;
    else
      CDIVX <= !CDIVX;
  end
endmodule
