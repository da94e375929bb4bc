// One optional register of the MULT18X18D model
module mult18x18d_stage #(
  parameter int WIDTH = 1,
  parameter CLOCK = "NONE",
  parameter ENABLE = "CE0",
  parameter RESET = "RST0",
  parameter RESETMODE = "SYNC"
) (
  input  logic [3:0]       clk, ce, rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);
  timeunit 1ns;
  timeprecision 1ps;

  // The settings are untyped, as in the primitive library, because Icarus
  // cannot pass a string parameter on. They compare as bit vectors of
  // different widths.
  /* verilator lint_off WIDTHEXPAND */
  localparam bit ASYNCHRONOUS = RESETMODE == "ASYNC";
  localparam bit RESETMODE_KNOWN = ASYNCHRONOUS || RESETMODE == "SYNC";
  /* verilator lint_on WIDTHEXPAND */
  localparam int CLOCK_INDEX = CLOCK == "CLK0" ? 0 : CLOCK == "CLK1" ? 1 : CLOCK == "CLK2" ? 2 :
                               CLOCK == "CLK3" ? 3 : -1;
  localparam int ENABLE_INDEX = ENABLE == "CE0" ? 0 : ENABLE == "CE1" ? 1 : ENABLE == "CE2" ? 2 :
                                ENABLE == "CE3" ? 3 : -1;
  localparam int RESET_INDEX = RESET == "RST0" ? 0 : RESET == "RST1" ? 1 : RESET == "RST2" ? 2 :
                               RESET == "RST3" ? 3 : -1;

  initial begin
    if (CLOCK_INDEX < 0 && CLOCK != "NONE")
      $fatal(1, "MULT18X18D model: register clock %s", CLOCK);
    if (ENABLE_INDEX < 0 || RESET_INDEX < 0)
      $fatal(1, "MULT18X18D model: register enable %s or reset %s", ENABLE, RESET);
    if (!RESETMODE_KNOWN)
      $fatal(1, "MULT18X18D model: RESETMODE %s", RESETMODE);
  end

  if (CLOCK_INDEX < 0) begin : bypass
    assign q = d;
  end else begin : register
    logic clock, enable, reset;
    logic [WIDTH-1:0] held = '0;

    assign clock = clk[CLOCK_INDEX];
    assign enable = ce[ENABLE_INDEX < 0 ? 0 : ENABLE_INDEX];
    assign reset = rst[RESET_INDEX < 0 ? 0 : RESET_INDEX];
    assign q = held;

    if (ASYNCHRONOUS) begin : asynchronous
      always @(posedge clock or posedge reset)
        if (reset) held <= '0;
        else if (enable) held <= d;
    end else begin : synchronous
      always @(posedge clock)
        if (reset) held <= '0;
        else if (enable) held <= d;
    end
  end
endmodule
