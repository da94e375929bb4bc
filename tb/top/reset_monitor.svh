// Ports held quiet while the logic behind them is in reset

int reset_violations;

function automatic void reset_violation(input string what);
  reset_violations++;
  if (reset_violations <= 10) $display("%t FAIL reset: %s", $realtime, what);
endfunction

// Unit outputs are low from the second clock of a synthesis reset
logic syn_reset_seen;

always @(posedge dut.syn_clk) begin
  if (syn_reset_seen && dut.syn_rst) begin
    if (dut.tone_valid !== '0) reset_violation("tone path sends beats in a synthesis reset");
    if (dut.samp_valid !== 1'b0) reset_violation("filter sends samples in a synthesis reset");
  end
  syn_reset_seen <= dut.syn_rst;
end

// The commit port takes no request while ctrl is in reset
always @(posedge dut.ctrl_clk)
  if (dut.ctrl_rst && dut.commit_valid && dut.commit_ready)
    reset_violation("commit request taken while ctrl is in reset");

// The DAC pins carry mid-scale from the fourth dac_slow clock of its reset.
// The count starts again when the clock comes back from a stop, because the
// gearing then sends the cells' cleared words first.
int dac_reset_clocks;
realtime dac_slow_edge;

always @(posedge dut.dac_slow_clk) begin
  if ($realtime - dac_slow_edge > 20ns) dac_reset_clocks = 0;
  dac_slow_edge = $realtime;
  if (dac_reset_clocks >= 4 && dut.dac_slow_rst && dac_data !== (capture.offset_binary ? 14'h2000 : 14'h0000))
    reset_violation($sformatf("DAC pins carry %04h in a dac_slow reset", dac_data));
  dac_reset_clocks = dut.dac_slow_rst ? dac_reset_clocks + 1 : 0;
end
