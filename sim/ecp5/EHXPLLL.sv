// Behavioural model of the ECP5 EHXPLLL for simulation only
module EHXPLLL #(
  parameter int    CLKI_DIV = 1,
  parameter int    CLKFB_DIV = 1,
  parameter int    CLKOP_DIV = 8,
  parameter int    CLKOS_DIV = 8,
  parameter int    CLKOS2_DIV = 8,
  parameter int    CLKOS3_DIV = 8,
  parameter string CLKOP_ENABLE = "ENABLED",
  parameter string CLKOS_ENABLE = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter int    CLKOP_CPHASE = 0,
  parameter int    CLKOS_CPHASE = 0,
  parameter int    CLKOS2_CPHASE = 0,
  parameter int    CLKOS3_CPHASE = 0,
  parameter int    CLKOP_FPHASE = 0,
  parameter int    CLKOS_FPHASE = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string FEEDBK_PATH = "CLKOP",
  parameter string CLKOP_TRIM_POL = "RISING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "RISING",
  parameter int    CLKOS_TRIM_DELAY = 0,
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter int    PLL_LOCK_MODE = 0,
  parameter int    PLL_LOCK_DELAY = 200,
  parameter string STDBY_ENABLE = "DISABLED",
  parameter string REFIN_RESET = "DISABLED",
  parameter string SYNC_ENABLE = "DISABLED",
  parameter string INT_LOCK_STICKY = "ENABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLLRST_ENA = "DISABLED",
  parameter string INTFB_WAKE = "DISABLED",
  parameter int    LOCK_CYCLES = 64
) (
  input  logic CLKI, CLKFB,
  input  logic PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY, PLLWAKESYNC, RST,
  input  logic ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP, CLKOS, CLKOS2, CLKOS3,
  output logic LOCK, INTLOCK, REFCLK, CLKINTFB
);
  timeunit 1ns;
  timeprecision 1ps;

  // The VCO period comes from the measured CLKI period, so a drifting
  // reference in a testbench drifts every output with it. Every output is
  // divided from one VCO tick, which keeps their edges in exact ratio. LOCK
  // rises after LOCK_CYCLES input periods and falls when CLKI stops.
  //
  // Without a reference the VCO keeps running and slows down towards the
  // 400 MHz end of its range over about 12 us, as a charge pump that only
  // sees feedback edges would make it. The plusarg
  // +pll_stops_without_reference stops every output instead, for the case
  // that the specification only assumes.
  initial begin
    if (FEEDBK_PATH != "CLKOP")
      $fatal(1, "EHXPLLL model: FEEDBK_PATH %s is not modelled", FEEDBK_PATH);
    if (CLKOP_FPHASE != 0 || CLKOS_FPHASE != 0 || CLKOS2_FPHASE != 0 || CLKOS3_FPHASE != 0)
      $fatal(1, "EHXPLLL model: fine phase is not modelled");
  end

  // Delays below are never zero once the model runs
  /* verilator lint_off ZERODLY */

  localparam real     SLOWEST_VCO_HALF = 1.25;
  localparam real     DRIFT_PER_HALF_TICK = 2.0e-5;

  realtime last_edge = 0.0;
  realtime input_period = 0.0;
  realtime vco_half = 0.0;
  int      input_cycles = 0;
  logic    clock_missing = 1'b0;
  logic    started = 1'b0;
  logic    stop_without_reference;
  logic    running;
  logic    vco = 1'b0;

  initial stop_without_reference = $test$plusargs("pll_stops_without_reference");

  // Input period. A gap of more than three periods restarts the lock count.
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      input_cycles <= 0;
      last_edge = 0.0;
      started = 1'b0;
    end else begin
      if (last_edge > 0.0 && (input_cycles == 0 || $realtime - last_edge < 3.0 * input_period)) begin
        input_period = $realtime - last_edge;
        vco_half = input_period * CLKI_DIV / (2.0 * CLKFB_DIV * CLKOP_DIV);
        started = 1'b1;
        if (input_cycles < LOCK_CYCLES)
          input_cycles <= input_cycles + 1;
      end else begin
        input_cycles <= 0;
      end
      last_edge = $realtime;
    end
  end

  // Missing reference
  always begin
    if (input_period > 0.0) begin
      #(input_period / 2.0);
      clock_missing = $realtime - last_edge > 3.0 * input_period;
    end else begin
      @(posedge CLKI);
    end
  end

  assign running = !RST && started && !(clock_missing && stop_without_reference);
  assign LOCK = running && !clock_missing && input_cycles >= LOCK_CYCLES;

  // VCO
  always begin
    if (running) begin
      #(vco_half);
      vco = ~vco;
      if (clock_missing && vco_half < SLOWEST_VCO_HALF)
        vco_half = vco_half * (1.0 + DRIFT_PER_HALF_TICK);
    end else begin
      vco = 1'b0;
      @(posedge running);
    end
  end

  /* verilator lint_on ZERODLY */

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = 1'b0;

  // Output dividers
  ehxplll_divider #(.DIV(CLKOP_DIV), .CPHASE(CLKOP_CPHASE), .ENABLED(CLKOP_ENABLE == "ENABLED"))
    divider_op (.vco, .running, .clock(CLKOP));
  ehxplll_divider #(.DIV(CLKOS_DIV), .CPHASE(CLKOS_CPHASE), .ENABLED(CLKOS_ENABLE == "ENABLED"))
    divider_os (.vco, .running, .clock(CLKOS));
  ehxplll_divider #(.DIV(CLKOS2_DIV), .CPHASE(CLKOS2_CPHASE), .ENABLED(CLKOS2_ENABLE == "ENABLED"))
    divider_os2 (.vco, .running, .clock(CLKOS2));
  ehxplll_divider #(.DIV(CLKOS3_DIV), .CPHASE(CLKOS3_CPHASE), .ENABLED(CLKOS3_ENABLE == "ENABLED"))
    divider_os3 (.vco, .running, .clock(CLKOS3));
endmodule
