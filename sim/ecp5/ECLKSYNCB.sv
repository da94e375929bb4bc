// Behavioural model of the ECP5 ECLKSYNCB for simulation only
module ECLKSYNCB (
  input  logic ECLKI, STOP,
  output logic ECLKO
);
  timeunit 1ns;
  timeprecision 1ps;

  // STOP is sampled while the clock is low, so ECLKO stops low and restarts
  // with a whole high phase. The device's own few cycles of STOP latency
  // are not modelled.
  logic enable = 1'b0;

  always @(negedge ECLKI)
    enable <= !STOP;

  assign ECLKO = ECLKI && enable;
endmodule
