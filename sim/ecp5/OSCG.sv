// Behavioural model of the ECP5 OSCG for simulation only
module OSCG #(
  parameter int DIV = 128
) (
  output logic OSC
);
  timeunit 1ns;
  timeprecision 1ps;

  // Nominal 310 MHz divided by DIV
  initial OSC = 1'b0;

  always #(1000.0ns * DIV / 310.0 / 2.0) OSC = !OSC;
endmodule
