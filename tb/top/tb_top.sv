// Top-level testbench of comb_top
`timescale 1ns / 1ps

module tb_top;
  import host_pkg::*;
  import demodulator_pkg::LinkFrame;

  parameter int P = 2;

  // Board reference, stopped for a reference loss
  logic ref_clk = 1'b0;
  bit reference_running = 1'b1;
  always #4ns if (reference_running) ref_clk = ~ref_clk;

  logic link_rx_clk;
  logic [2:0] link_rx_data;
  logic flux_sync = 1'b0;

  logic [13:0] dac_data;
  logic dac_clock;
  logic link_tx_clk;
  logic [2:0] link_tx_data;
  logic rgmii_rx_clk;
  logic [3:0] rgmii_rxd;
  logic rgmii_rx_ctl;
  logic rgmii_tx_clk;
  logic [3:0] rgmii_txd;
  logic rgmii_tx_ctl;
  logic phy_reset_n;
  logic mdc;
  wire mdio;
  logic [3:0] led;

  pullup (mdio);

  comb_top #(.P(P), .SIMULATION(1)) dut (
    .ref_clk(ref_clk),
    .dac_data(dac_data),
    .dac_clock(dac_clock),
    .link_rx_clk(link_rx_clk),
    .link_rx_data(link_rx_data),
    .link_tx_clk(link_tx_clk),
    .link_tx_data(link_tx_data),
    .flux_sync(flux_sync),
    .rgmii_rx_clk(rgmii_rx_clk),
    .rgmii_rxd(rgmii_rxd),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_tx_clk(rgmii_tx_clk),
    .rgmii_txd(rgmii_txd),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .phy_reset_n(phy_reset_n),
    .mdc(mdc),
    .mdio(mdio),
    .led(led)
  );

  rgmii_phy phy (
    .reset_n(phy_reset_n),
    .rx_clk(rgmii_rx_clk),
    .rxd(rgmii_rxd),
    .rx_ctl(rgmii_rx_ctl),
    .tx_clk(rgmii_tx_clk),
    .txd(rgmii_txd),
    .tx_ctl(rgmii_tx_ctl)
  );

  dac_capture capture (
    .dac_clock(dac_clock),
    .dac_data(dac_data)
  );

  demodulator demod (
    .rx_clk(link_rx_clk),
    .rx_data(link_rx_data),
    .tx_clk(link_tx_clk),
    .tx_data(link_tx_data)
  );

  Host host;
  string test_name;
  string summary;

  `include "register_test.svh"
  `include "scenario_test.svh"
  `include "system_test.svh"
  `include "loss_test.svh"
  `include "reset_monitor.svh"
  `include "reset_test.svh"

  task automatic wait_for_link();
    realtime deadline = $realtime + 5ms;
    while (!phy.link_ready() && $realtime < deadline) #100ns;
    void'(host.check(phy.link_ready(), "PHY reset was never released"));
  endtask

  // Frames the PHY model rejected, link checks and reset checks count as failures too.
  function automatic int failures();
    return host.failures + phy.tx_errors + demod.failures + reset_violations;
  endfunction

  // run and verdict
  initial begin
    host = new(phy.transmit, phy.receive);
    if (!$value$plusargs("test=%s", test_name)) test_name = "";

    case (test_name)
      "regs": register_test();
      "scenario": scenario_test();
      "system": system_test();
      "restart-generation": restart_generation_test();
      "loss-settings": loss_settings_test();
      "first-clock": first_clock_test();
      "first-clock-ctrl": first_clock_ctrl_test();
      "link-cut": link_cut_test();
      "ctrl-block": ctrl_block_test();
      "syn-landing": syn_landing_test();
      "osc-restart": osc_restart_test();
      default:
        void'(host.check(0, $sformatf({"unknown test '%s' (+test=regs, scenario, system, restart-generation, ",
                                       "loss-settings, first-clock, first-clock-ctrl, link-cut, ctrl-block, ",
                                       "syn-landing or osc-restart)"}, test_name)));
    endcase

    $display("RGMII frames: %0d sent to the card, %0d received, %0d rejected", phy.rx_frames, phy.tx_frames,
             phy.tx_errors);
    if (failures() == 0 && host.checks > 0) begin
      $display("PASS tb-top-%s P=%0d: %0d checks passed, 0 failed%s", test_name, P, host.checks + demod.checks,
               summary);
      $finish;
    end else begin
      $display("FAIL tb-top-%s P=%0d: %0d checks, %0d failed%s", test_name, P, host.checks + demod.checks,
               failures(), summary);
      $fatal(1, "tb-top-%s failed", test_name);
    end
  end

  // Watchdog. The limit comes from the make target, which scales it with
  // the scenario length.
  initial begin
    int limit_us = 2000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1us);
    $display("FAIL tb-top-%s P=%0d: time-out after %0d us, %0d checks, %0d failed%s", test_name, P, limit_us,
             host.checks, failures() + 1, summary);
    $fatal(1, "tb-top-%s timed out", test_name);
  end

endmodule
