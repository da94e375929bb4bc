// Gearing start-up, reference loss and resets of comb_clocking with the output stage on the ECP5 models
`timescale 1ns / 1ps

module comb_clocking_tb #(parameter int P = 2);
  int checks = 0;
  int errors = 0;

  task automatic expect_true(string what, logic condition);
    checks++;
    if (condition !== 1'b1) begin
      errors++;
      $display("FAIL %s at %0t", what, $realtime);
    end
  endtask

  // With +pll_stops_without_reference the PLL outputs stop with the
  // reference, and the mute cannot reach the pins
  bit pll_stops;

  initial pll_stops = $test$plusargs("pll_stops_without_reference");

  // Board
  logic ref_clk = 1'b0;
  logic ref_running = 1'b1;

  always begin
    #4.0;
    ref_clk = ref_running ? !ref_clk : 1'b0;
  end

  logic link_rx_clk = 1'b0;

  always #4.1 link_rx_clk = !link_rx_clk;

  // Clocking
  logic syn_hold = 1'b0;
  logic dac_slow_reset_request = 1'b0;
  logic syn_clk, syn_rst, ctrl_clk, ctrl_rst, eth_clk, eth_clk90, eth_rst;
  logic link_tx_clock, link_tx_clock_shifted, link_tx_rst, link_rx_rst;
  logic dac_slow_clk, dac_slow_rst, osc_clk, osc_rst;
  logic [1:0] dac_edge_clk;
  logic mute_async, gearing_reset, reference_lost_osc, pll_locked;

  comb_clocking #(.P(P)) dut (.*);

  // Output stage sending the ramp pattern, two's complement
  logic [31:0] ctrl_clip_count;
  logic        ctrl_muted;
  logic [15:0] ctrl_underflow_count;
  logic [13:0] dac_data;
  logic        dac_clock;
  logic        snap_valid;
  logic [1:0][13:0] snap_i, snap_q;

  dac_output #(.P(P), .EDGE_SELECT(15'h007f)) output_stage (
    .syn_clk, .syn_rst, .samp_valid(1'b0), .samp_live(1'b0), .samp_re('0), .samp_im('0),
    .ctrl_clk, .ctrl_rst, .ctrl_mode(2'd2), .ctrl_offset_binary(1'b0), .ctrl_pattern(2'd0),
    .ctrl_gain(16'd4096), .ctrl_test_i('0), .ctrl_test_q('0), .ctrl_clip_clear(1'b0),
    .ctrl_clip_count, .ctrl_muted, .ctrl_underflow_count,
    .ctrl_single_freq('0), .ctrl_single_amp('0), .ctrl_single_iq('0),
    .mute_async, .gearing_reset, .dac_slow_clk, .dac_slow_rst, .dac_edge_clk,
    .dac_data, .dac_clock, .snap_valid, .snap_i, .snap_q
  );

  // No phase of the DAC clock may be shorter than half an edge clock
  realtime last_clock_edge = 0.0;
  realtime longest_clock_gap = 0.0;

  always @(dac_clock) begin
    if (last_clock_edge > 0.0 && $realtime - last_clock_edge < 1.9) begin
      errors++;
      $display("FAIL dac_clock phase of %0.3f ns at %0t", $realtime - last_clock_edge, $realtime);
    end
    if ($realtime - last_clock_edge > longest_clock_gap) longest_clock_gap = $realtime - last_clock_edge;
    last_clock_edge = $realtime;
  end

  // Pins. The I word is read after the rising edge and the Q word after the
  // falling edge. Each pair is mid-scale (0, 0) or a ramp sample with Q = ~I,
  // and ramp samples follow each other by one. The ramp starts again at 0
  // after mid-scale. A pin one edge-clock period off its neighbours breaks
  // the count within 128 samples.
  logic [13:0] rising_word;
  bit          rising_seen = 0;
  bit          ramp_running = 0;
  logic [13:0] last_ramp;
  int          ramp_samples = 0;
  int          muted_samples = 0;
  realtime     last_ramp_time = 0.0;
  realtime     last_muted_time = 0.0;

  always @(posedge dac_clock) begin
    #0.5;
    rising_word = dac_data;
    rising_seen = 1;
  end

  always @(negedge dac_clock) begin
    #0.5;
    if (rising_seen) begin
      checks++;
      if ($isunknown(rising_word) || $isunknown(dac_data)) begin
        errors++;
        $display("FAIL unknown pins %b %b at %0t", rising_word, dac_data, $realtime);
      end else if (rising_word == '0 && dac_data == '0) begin
        ramp_running = 0;
        muted_samples++;
        last_muted_time = $realtime;
      end else if (dac_data != ~rising_word) begin
        errors++;
        if (errors < 10) $display("FAIL pins I %h Q %h at %0t, Q is not ~I", rising_word, dac_data, $realtime);
      end else if (ramp_running ? rising_word != last_ramp + 14'd1 : rising_word != 14'd0) begin
        errors++;
        if (errors < 10)
          $display("FAIL ramp %h after %h at %0t", rising_word, ramp_running ? last_ramp : 14'h3fff, $realtime);
      end else begin
        ramp_running = 1;
        ramp_samples++;
        last_ramp = rising_word;
        last_ramp_time = $realtime;
      end
    end
    rising_seen = 0;
  end

  // Resets seen in each domain
  int ctrl_resets = 0, syn_resets = 0, dac_slow_resets = 0;

  always @(posedge ctrl_rst) ctrl_resets++;
  always @(posedge syn_rst) syn_resets++;
  always @(posedge dac_slow_rst) dac_slow_resets++;

  // Stand-in for the tracking unit: syn_hold rises with the synchronized
  // reference loss and falls when the test says the first sync edge came
  logic lost_ctrl;
  bit   sync_edge = 0;

  comb_bit_synchronizer #(.RESET_VALUE(1'b1)) lost_sync (
    .clk(ctrl_clk), .in_level(reference_lost_osc), .out_level(lost_ctrl)
  );

  always @(posedge ctrl_clk) begin
    if (lost_ctrl && !ctrl_rst) syn_hold <= 1'b1;
    else if (sync_edge) syn_hold <= 1'b0;
  end

  task automatic ramp_runs(string when, int samples);
    int start = ramp_samples;
    realtime limit = $realtime + samples * 8ns + 5us;
    while (ramp_samples < start + samples && $realtime < limit) #100ns;
    expect_true($sformatf("%0d ramp samples %s (%0d)", samples, when, ramp_samples - start),
                ramp_samples >= start + samples);
  endtask

  task automatic measure(input logic which, output real period);
    realtime first;
    if (which) @(posedge ctrl_clk); else @(posedge dac_clock);
    first = $realtime;
    repeat (16) if (which) @(posedge ctrl_clk); else @(posedge dac_clock);
    period = ($realtime - first) / 16.0;
  endtask

  real     period;
  realtime event_time, release_time;
  int      resets_before;
  string   variant = "";

  initial begin
    // Power-up: no DAC clock edge before the gearing is running
    #200;
    expect_true("resets asserted at power-up", ctrl_rst && syn_rst && dac_slow_rst && eth_rst && link_tx_rst);
    expect_true("mute at power-up", mute_async === 1'b1);
    expect_true("gearing reset at power-up", gearing_reset === 1'b1);
    wait (!dac_slow_rst && !ctrl_rst);
    #100;
    expect_true("ctrl out of reset", !ctrl_rst && !eth_rst && !link_tx_rst && !link_rx_rst);
    expect_true("syn out of reset", !syn_rst);
    expect_true("reference present", !reference_lost_osc);
    ramp_runs("after power-up", 2000);
    measure(0, period);
    expect_true($sformatf("dac_clock period %0.3f ns", period), period > 3.99 && period < 4.01);

    // dac_slow reset request: mid-scale, clock stopped, ramp from 0 again
    resets_before = ctrl_resets + syn_resets;
    muted_samples = 0;
    event_time = $realtime;
    longest_clock_gap = 0.0;
    dac_slow_reset_request = 1'b1;
    #1us;
    expect_true("mute under a dac_slow reset request", mute_async === 1'b1);
    expect_true("dac_slow in reset", dac_slow_rst === 1'b1);
    expect_true($sformatf("last ramp sample %0.1f ns after the request", last_ramp_time - event_time),
                last_ramp_time - event_time < 200.0);
    expect_true("mid-scale sent before the clock stopped", muted_samples > 0);
    expect_true($sformatf("DAC clock stopped (%0.1f ns gap)", $realtime - last_clock_edge),
                $realtime - last_clock_edge > 300.0);
    dac_slow_reset_request = 1'b0;
    wait (!dac_slow_rst);
    ramp_runs("after a dac_slow reset request", 2000);
    expect_true("only dac_slow reset by the request", ctrl_resets + syn_resets == resets_before);

    // Reference loss
    resets_before = ctrl_resets;
    muted_samples = 0;
    ref_running = 1'b0;
    event_time = $realtime;
    wait (mute_async);
    expect_true($sformatf("mute %0.1f ns after the reference stopped", $realtime - event_time),
                $realtime - event_time < 2.5us);
    expect_true("reference lost", reference_lost_osc === 1'b1);
    #3us;
    expect_true("syn in reset while the reference is lost", syn_rst === 1'b1);
    if (pll_stops) begin
      expect_true("no ramp sample after the PLL stopped", last_ramp_time < event_time + 100.0);
    end else begin
      expect_true($sformatf("last ramp sample %0.1f ns after the reference stopped", last_ramp_time - event_time),
                  last_ramp_time < event_time + 2.5us);
      expect_true("mid-scale sent after the loss", muted_samples > 0 && last_muted_time > event_time);
      expect_true("syn_hold raised", syn_hold === 1'b1);
      measure(1, period);
      expect_true($sformatf("ctrl_clk keeps running without reference (%0.3f ns)", period),
                  period >= 16.0 && period < 20.1);
    end
    #5us;
    expect_true("ctrl not reset by the loss", ctrl_resets == resets_before && !ctrl_rst);

    // Relock, then syn waits for syn_hold
    ref_running = 1'b1;
    wait (!reference_lost_osc);
    expect_true("PLL locked before the reference counts as present", pll_locked === 1'b1);
    wait (!dac_slow_rst);
    ramp_runs("after relock", 2000);
    expect_true("syn_hold raised", syn_hold === 1'b1);
    expect_true("syn held until syn_hold falls", syn_rst === 1'b1);
    @(negedge ctrl_clk);
    sync_edge = 1;
    @(negedge syn_hold);
    sync_edge = 0;
    release_time = $realtime;
    wait (!syn_rst);
    event_time = $realtime;
    expect_true($sformatf("syn released %0.1f ns after syn_hold fell", event_time - release_time),
                event_time - release_time > 17.5 * (P == 2 ? 8.0 : 12.0)
                && event_time - release_time < 21 * (P == 2 ? 8.0 : 12.0));
    expect_true("ctrl not reset by the relock", ctrl_resets == resets_before && !ctrl_rst);
    measure(0, period);
    expect_true($sformatf("dac_clock period after relock %0.3f ns", period), period > 3.99 && period < 4.01);

    // An osc reset alone restarts the monitor and the gearing, and syn
    // through syn_hold, but leaves ctrl running
    force dut.osc_reset.reset_register = 1'b1;
    #1us;
    expect_true("mute under an osc reset", mute_async === 1'b1);
    expect_true("syn in reset under an osc reset", syn_rst === 1'b1);
    release dut.osc_reset.reset_register;
    wait (!dac_slow_rst);
    ramp_runs("after an osc reset", 2000);
    expect_true("ctrl not reset by an osc reset", ctrl_resets == resets_before && !ctrl_rst);
    @(negedge ctrl_clk);
    sync_edge = 1;
    @(negedge syn_hold);
    sync_edge = 0;
    wait (!syn_rst);

    if (pll_stops) variant = " with the PLL stopping";
    if (errors == 0 && checks > 0)
      $display("PASS comb_clocking P=%0d%s: %0d checks", P, variant, checks);
    else
      $display("FAIL comb_clocking P=%0d: %0d of %0d checks failed", P, errors, checks);
    $finish;
  end

  initial begin
    #200us;
    $display("FAIL comb_clocking: time-out");
    $finish;
  end
endmodule
