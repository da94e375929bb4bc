// Output divider of the EHXPLLL model, simulation only
module ehxplll_divider #(
  parameter int DIV = 8,
  parameter int CPHASE = 7,
  parameter bit ENABLED = 1
) (
  input  logic vco, running,
  output logic clock
);
  timeunit 1ns;
  timeprecision 1ps;

  // CPHASE = DIV-1 is 0 degrees, and each step above it is one VCO period
  localparam int SHIFT = ((CPHASE - (DIV - 1)) % DIV + DIV) % DIV;

  int half_ticks = -2 * SHIFT;

  initial clock = 1'b0;

  always @(vco or negedge running) begin
    if (!running || !ENABLED) begin
      clock = 1'b0;
      half_ticks = -2 * SHIFT;
    end else begin
      if (half_ticks == 0)
        clock = 1'b1;
      else if (half_ticks == DIV)
        clock = 1'b0;
      half_ticks = half_ticks + 1 == 2 * DIV ? 0 : half_ticks + 1;
    end
  end
endmodule
