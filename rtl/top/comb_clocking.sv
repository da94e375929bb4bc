// Clocks, resets and DAC gearing start-up of the comb synthesizer. A
// sequencer on the on-chip oscillator mutes the output, stops both DAC edge
// clocks, resets CLKDIVF and every ODDRX2F together, releases them and then
// restarts the edge clocks, so that all 15 pairs share one word boundary. It
// runs at power-up, on a dac_slow reset request and on a reference loss,
// which also holds syn in reset until ctrl lowers syn_hold.
module comb_clocking #(
  parameter int P = 2
) (
  input  logic ref_clk,
  input  logic link_rx_clk,

  input  logic syn_hold,                   // ctrl level
  input  logic dac_slow_reset_request,     // level, any domain

  output logic syn_clk, syn_rst,
  output logic ctrl_clk, ctrl_rst,
  output logic eth_clk, eth_clk90, eth_rst,
  output logic link_tx_clock, link_tx_clock_shifted, link_tx_rst,
  output logic link_rx_rst,
  output logic dac_slow_clk, dac_slow_rst,
  output logic [1:0] dac_edge_clk,         // bank 6, bank 7
  output logic osc_clk, osc_rst,

  output logic mute_async,                 // osc level
  output logic gearing_reset,              // osc level, asynchronous reset of every ODDRX2F
  output logic reference_lost_osc,
  output logic pll_locked                  // both PLLs, not synchronized
);

  if (P != 2 && P != 3) begin : bad_lane_count
    $error("comb_clocking: P must be 2 or 3");
  end

  // Unused PLL outputs are left open
  /* verilator lint_off PINCONNECTEMPTY */

  // Main PLL, VCO 500 MHz
  logic clk_250, clk_125, clk_125_shifted, clk_62m5;
  logic main_locked;

  (* FREQUENCY_PIN_CLKI = "125", FREQUENCY_PIN_CLKOP = "250", FREQUENCY_PIN_CLKOS = "125",
     FREQUENCY_PIN_CLKOS2 = "125", FREQUENCY_PIN_CLKOS3 = "62.5",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(8), .CLKOS3_CPHASE(7), .CLKOS3_FPHASE(0)
  ) main_pll (
    .CLKI(ref_clk), .CLKFB(clk_250),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_250), .CLKOS(clk_125), .CLKOS2(clk_125_shifted), .CLKOS3(clk_62m5),
    .LOCK(main_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign eth_clk = clk_125;
  assign eth_clk90 = clk_125_shifted;
  assign link_tx_clock = clk_125;
  assign link_tx_clock_shifted = clk_125_shifted;
  assign ctrl_clk = clk_62m5;

  // Synthesis clock
  logic syn_locked;

  if (P == 2) begin : syn_from_main
    assign syn_clk = clk_125;
    assign syn_locked = main_locked;
  end else begin : syn_from_second
    // The main PLL has no output left, so a second one makes 83.333 MHz
    // from the same reference, again with a 500 MHz VCO.
    logic second_locked;

    (* FREQUENCY_PIN_CLKI = "125", FREQUENCY_PIN_CLKOP = "83.333333",
       ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
      .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
      .DPHASE_SOURCE("DISABLED"),
      .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
      .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
      .CLKI_DIV(3), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
      .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0)
    ) syn_pll (
      .CLKI(ref_clk), .CLKFB(syn_clk),
      .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
      .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
      .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
      .CLKOP(syn_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
      .LOCK(second_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    assign syn_locked = main_locked && second_locked;
  end

  /* verilator lint_on PINCONNECTEMPTY */

  assign pll_locked = main_locked && syn_locked;

  // On-chip oscillator, 310 MHz / 8. Its reset comes from configuration only,
  // because the osc domain must keep running without the reference.
  OSCG #(.DIV(8)) oscillator (.OSC(osc_clk));

  comb_reset_synchronizer osc_reset (.clk(osc_clk), .async_reset(1'b0), .reset(osc_rst));

  // Reference monitor and lock, seen from osc
  logic monitor_lost, locked_osc, reset_request_osc;

  reference_monitor monitor (.ref_clk, .clk(osc_clk), .rst(osc_rst), .lost(monitor_lost));

  comb_bit_synchronizer lock_sync (.clk(osc_clk), .in_level(pll_locked), .out_level(locked_osc));

  comb_bit_synchronizer #(.RESET_VALUE(1'b1)) request_sync (
    .clk(osc_clk), .in_level(dac_slow_reset_request), .out_level(reset_request_osc)
  );

  // A PLL out of lock counts as a lost reference, so that syn always restarts
  // through syn_hold
  always_ff @(posedge osc_clk) begin
    if (osc_rst) reference_lost_osc <= 1'b1;
    else reference_lost_osc <= monitor_lost || !locked_osc;
  end

  // DAC edge clocks. The sequencer below drives edge_stop and gearing_reset.
  /* verilator lint_off PROCASSINIT */
  logic edge_stop = 1'b1;
  logic gearing_hold = 1'b1;
  /* verilator lint_on PROCASSINIT */

  assign gearing_reset = gearing_hold;

  ECLKSYNCB bank6_edge_sync (.ECLKI(clk_250), .STOP(edge_stop), .ECLKO(dac_edge_clk[0]));
  ECLKSYNCB bank7_edge_sync (.ECLKI(clk_250), .STOP(edge_stop), .ECLKO(dac_edge_clk[1]));

  CLKDIVF #(.DIV("2.0")) dac_slow_divider (
    .CLKI(dac_edge_clk[0]), .RST(gearing_reset), .ALIGNWD(1'b0), .CDIVX(dac_slow_clk)
  );

  // Gearing sequencer. Mute codes get MUTE_CLOCKS osc clocks (about 200 ns,
  // 25 DAC slow clocks) to reach the DAC before its clock stops, because the
  // DAC keeps the last word it took for as long as the clock is stopped.
  localparam int MUTE_CLOCKS = 8;
  localparam int STEP_CLOCKS = 4;

  typedef enum logic [2:0] {HALTED, RELEASING, STARTING, RUNNING, MUTING, STOPPING} gearing_state_t;

  // The sequencer starts from configuration and takes an osc reset as one
  // more cause, so that it never stops the edge clocks without muting first.
  // clocks_started is set once, so that an osc reset alone leaves ctrl, eth
  // and the link running.
  /* verilator lint_off PROCASSINIT */
  gearing_state_t state = HALTED;
  logic [3:0]     step_count = '0;
  logic           output_hold = 1'b1;
  logic           clocks_started = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic           cause, step_done;

  assign cause = osc_rst || reference_lost_osc || reset_request_osc;
  assign step_done = step_count == 4'(STEP_CLOCKS - 1);

  always_ff @(posedge osc_clk) begin
    step_count <= step_count + 1'b1;
    case (state)
      HALTED:
        if (cause) step_count <= '0;
        else if (step_done) {state, step_count} <= {RELEASING, 4'd0};
      RELEASING:
        if (cause) {state, step_count} <= {HALTED, 4'd0};
        else if (step_done) {state, step_count} <= {STARTING, 4'd0};
      STARTING:
        if (cause) {state, step_count} <= {STOPPING, 4'd0};
        else if (step_done) state <= RUNNING;
      RUNNING: begin
        clocks_started <= 1'b1;
        if (cause) {state, step_count} <= {MUTING, 4'd0};
      end
      MUTING:
        if (step_count == 4'(MUTE_CLOCKS - 1)) {state, step_count} <= {STOPPING, 4'd0};
      default:
        if (step_done) {state, step_count} <= {HALTED, 4'd0};
    endcase
  end

  // Sequencer outputs, registered a clock behind the state
  always_ff @(posedge osc_clk) begin
    edge_stop <= state == HALTED || state == RELEASING || state == STOPPING;
    gearing_hold <= state == HALTED;
    output_hold <= state != RUNNING;
  end

  assign mute_async = output_hold;

  // Domain resets. ctrl, eth and the link keep running through a reference
  // loss, so their tables and registers survive it, and only configuration
  // resets them.
  comb_reset_synchronizer syn_reset (
    .clk(syn_clk), .async_reset(!clocks_started || !syn_locked || reference_lost_osc || syn_hold),
    .reset(syn_rst)
  );
  comb_reset_synchronizer dac_slow_reset (
    .clk(dac_slow_clk), .async_reset(output_hold), .reset(dac_slow_rst)
  );
  comb_reset_synchronizer ctrl_reset (.clk(ctrl_clk), .async_reset(!clocks_started), .reset(ctrl_rst));
  comb_reset_synchronizer eth_reset (.clk(eth_clk), .async_reset(!clocks_started), .reset(eth_rst));
  comb_reset_synchronizer link_tx_reset (
    .clk(link_tx_clock), .async_reset(!clocks_started), .reset(link_tx_rst)
  );
  comb_reset_synchronizer link_rx_reset (
    .clk(link_rx_clk), .async_reset(!clocks_started), .reset(link_rx_rst)
  );

endmodule
