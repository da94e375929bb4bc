// Clocks, resets and idle outputs of comb_top
`timescale 1ns / 1ps

// Cycles of each reset pulse of one domain after its asynchronous source
// has let go, which is what the synchronizer itself must stretch
module reset_watch #(
  parameter string NAME = "",
  parameter int MINIMUM_CYCLES = 16
) (
  input logic clk, rst, source,
  output int releases,
  output int short_pulses
);
  int cycles = 0;

  initial begin
    releases = 0;
    short_pulses = 0;
  end

  always @(posedge clk) begin
    if (rst === 1'b1) begin
      if (source === 1'b0)
        cycles <= cycles + 1;
    end else if (rst === 1'b0 && cycles > 0) begin
      releases <= releases + 1;
      if (cycles < MINIMUM_CYCLES) begin
        short_pulses <= short_pulses + 1;
        $display("FAIL %s reset held for %0d cycles after its source", NAME, cycles);
      end
      cycles <= 0;
    end
  end
endmodule

module comb_clocks_tb;
  localparam int P = 2;

  int checks = 0;
  int errors = 0;

  task automatic expect_true(string what, logic condition);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("FAIL %s", what);
    end
  endtask

  // Board
  logic ref_clk = 1'b0;
  logic ref_running = 1'b1;

  always begin
    #4.0;
    ref_clk = ref_running ? !ref_clk : 1'b0;
  end

  logic link_rx_clk = 1'b0;

  always #4.1 link_rx_clk = !link_rx_clk;

  logic rgmii_rx_clk = 1'b0;

  always #3.9 rgmii_rx_clk = !rgmii_rx_clk;

  logic        flux_sync = 1'b0;
  logic [13:0] dac_data;
  logic        dac_clock;
  logic        link_tx_clk;
  logic [2:0]  link_tx_data;
  logic        rgmii_tx_clk, rgmii_tx_ctl, phy_reset_n, mdc;
  logic [3:0]  rgmii_txd;
  wire         mdio;
  logic [3:0]  led;

  pullup (mdio);

  comb_top #(.P(P), .SIMULATION(1)) dut (
    .ref_clk, .dac_data, .dac_clock,
    .link_rx_clk, .link_rx_data(3'b000), .link_tx_clk, .link_tx_data,
    .flux_sync,
    .rgmii_rx_clk, .rgmii_rxd(4'h0), .rgmii_rx_ctl(1'b0),
    .rgmii_tx_clk, .rgmii_txd, .rgmii_tx_ctl, .phy_reset_n, .mdc, .mdio,
    .led
  );

  // Domain resets
  int releases[6];
  int short_pulses[6];

  reset_watch #(.NAME("syn")) syn_watch (
    .clk(dut.syn_clk), .rst(dut.syn_rst),
    .source(dut.clocks.syn_reset.async_reset), .releases(releases[0]), .short_pulses(short_pulses[0]));
  reset_watch #(.NAME("dac_slow")) dac_slow_watch (
    .clk(dut.dac_slow_clk), .rst(dut.dac_slow_rst),
    .source(dut.clocks.dac_slow_reset.async_reset), .releases(releases[1]), .short_pulses(short_pulses[1]));
  reset_watch #(.NAME("eth")) eth_watch (
    .clk(dut.eth_clk), .rst(dut.eth_rst),
    .source(dut.clocks.eth_reset.async_reset), .releases(releases[2]), .short_pulses(short_pulses[2]));
  reset_watch #(.NAME("ctrl")) ctrl_watch (
    .clk(dut.ctrl_clk), .rst(dut.ctrl_rst),
    .source(dut.clocks.ctrl_reset.async_reset), .releases(releases[3]), .short_pulses(short_pulses[3]));
  reset_watch #(.NAME("link_tx")) link_tx_watch (
    .clk(dut.link_tx_clock), .rst(dut.link_tx_rst),
    .source(dut.clocks.link_tx_reset.async_reset), .releases(releases[4]), .short_pulses(short_pulses[4]));
  reset_watch #(.NAME("osc")) osc_watch (
    .clk(dut.osc_clk), .rst(dut.clocks.osc_rst),
    .source(dut.clocks.osc_reset.async_reset), .releases(releases[5]), .short_pulses(short_pulses[5]));

  function automatic logic all_resets(logic level);
    return dut.syn_rst === level && dut.dac_slow_rst === level && dut.eth_rst === level
        && dut.ctrl_rst === level && dut.link_tx_rst === level && dut.clocks.osc_rst === level;
  endfunction

  // Period of a port clock over 16 cycles
  task automatic port_period(input int which, output real period);
    realtime first;
    case (which)
      0: begin
        @(posedge dac_clock) first = $realtime;
        repeat (16) @(posedge dac_clock);
      end
      1: begin
        @(posedge link_tx_clk) first = $realtime;
        repeat (16) @(posedge link_tx_clk);
      end
      default: begin
        @(posedge dut.syn_clk) first = $realtime;
        repeat (16) @(posedge dut.syn_clk);
      end
    endcase
    period = ($realtime - first) / 16.0;
  endtask

  real period;
  int  idle_seen;
  realtime edge_time;
  logic heartbeat_seen;

  initial begin
    // Power-up: every domain in reset until the PLL locks
    #200;
    expect_true("all resets asserted before lock", all_resets(1'b1));
    expect_true("lock LED dark before lock", led[0] === 1'b0);

    wait (dut.clocks.main_locked);
    #3us;
    expect_true("all resets released after lock", all_resets(1'b0));
    expect_true("lock LED lit", led[0] === 1'b1);

    // Clocks at the pins
    port_period(0, period);
    expect_true($sformatf("dac_clock period %0.3f ns", period), period > 3.99 && period < 4.01);
    port_period(1, period);
    expect_true($sformatf("link_tx_clk period %0.3f ns", period), period > 7.99 && period < 8.01);
    port_period(2, period);
    expect_true($sformatf("syn_clk period %0.3f ns", period), period > 7.99 && period < 8.01);

    // The forwarded link clock is a quarter period after the data clock
    @(posedge dut.link_tx_clock) edge_time = $realtime;
    @(posedge link_tx_clk);
    expect_true($sformatf("link_tx_clk delay %0.3f ns", $realtime - edge_time),
                $realtime - edge_time > 1.99 && $realtime - edge_time < 2.01);

    // Idle symbols on the outbound link and RGMII receive clock seen. 0x15
    // puts 000 on the pairs in the first half of a clock and 111 in the second.
    idle_seen = 0;
    repeat (64) begin
      @(negedge link_tx_clk);
      #0.5 if (link_tx_data === 3'b111) idle_seen++;
    end
    expect_true($sformatf("outbound link idles (%0d of 64)", idle_seen), idle_seen >= 32);
    expect_true("Ethernet LED lit with RXC running", led[2] === 1'b1);
    expect_true("link up with its clock running", dut.link_up === 1'b1);

    // Heartbeat
    heartbeat_seen = 1'b0;
    fork
      begin
        @(led[1]);
        heartbeat_seen = 1'b1;
      end
      #5us;
    join_any
    disable fork;
    expect_true("heartbeat LED toggles", heartbeat_seen);

    // A lost reference resets syn at once and dac_slow through the gearing
    // sequence, while ctrl, eth and the link keep running
    ref_running = 1'b0;
    wait (!dut.clocks.main_locked);
    #1;
    expect_true("syn reset once the PLL unlocks", dut.syn_rst === 1'b1);
    #3us;
    expect_true("dac_slow reset after the loss", dut.dac_slow_rst === 1'b1);
    expect_true("ctrl, eth and link_tx keep running", dut.ctrl_rst === 1'b0 && dut.eth_rst === 1'b0
                && dut.link_tx_rst === 1'b0);
    #1us;
    expect_true("lock LED dark without reference", led[0] === 1'b0);
    ref_running = 1'b1;
    wait (dut.clocks.main_locked);
    #3us;
    expect_true("syn held after relock until a flux-ramp sync", dut.syn_rst === 1'b1);
    flux_sync = 1'b1;
    #100ns flux_sync = 1'b0;
    #2us;
    expect_true("all resets released after relock and sync", all_resets(1'b0));
    port_period(0, period);
    expect_true($sformatf("dac_clock period after relock %0.3f ns", period), period > 3.99 && period < 4.01);

    for (int i = 0; i < 6; i++) begin
      expect_true($sformatf("domain %0d reset released %0d times", i, releases[i]), releases[i] == (i < 2 ? 2 : 1));
      expect_true($sformatf("domain %0d resets at least 16 cycles", i), short_pulses[i] == 0);
    end

    if (errors == 0 && checks > 0)
      $display("PASS comb_top clocks and resets: %0d checks", checks);
    else
      $display("FAIL comb_top clocks and resets: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL comb_top clocks and resets: time-out");
    $finish;
  end
endmodule
