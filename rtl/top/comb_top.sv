// Comb synthesizer top level. The main PLL turns the 125 MHz reference into
// the DAC edge clock and the syn, eth, link_tx and ctrl clocks, and at P=3 a
// second PLL makes the 83.333 MHz syn clock. Every domain gets its own reset,
// asserted while a PLL is unlocked and released on its own clock. The units
// are chained tone path, bin assembler, IFFT, polyphase filter, DAC output,
// with the control plane on the ctrl side of the tone path and output stage.
module comb_top #(
  parameter int P = 2,
  parameter bit SIMULATION = 0
) (
  input  logic        ref_clk,
  output logic [13:0] dac_data,
  output logic        dac_clock,
  input  logic        link_rx_clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // No link receiver or sync window yet
  input  logic [2:0]  link_rx_data,
  output logic        link_tx_clk,
  output logic [2:0]  link_tx_data,
  input  logic        flux_sync,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rgmii_rx_clk,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_tx_clk,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        phy_reset_n,
  output logic        mdc,
  inout  wire         mdio,
  output logic [3:0]  led
);
  import comb_pkg::*;

  // DAC bits 0 to 6 are placed in bank 7, the rest and the clock in bank 6.
  // flow/pinplan.py checks this value against the pin plan.
  localparam logic [14:0] DAC_EDGE_SELECT = 15'h007f;

  if (P != 2 && P != 3) begin : bad_lane_count
    $error("comb_top: P must be 2 or 3");
  end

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

  logic eth_clk, link_tx_clock, link_tx_clock_shifted, ctrl_clk;

  assign eth_clk = clk_125;
  assign link_tx_clock = clk_125;
  assign link_tx_clock_shifted = clk_125_shifted;
  assign ctrl_clk = clk_62m5;

  // Synthesis clock
  logic syn_clk, syn_locked;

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

  // On-chip oscillator, 310 MHz / 8
  logic osc_clk;

  OSCG #(.DIV(8)) oscillator (.OSC(osc_clk));

  logic osc_rst;

  comb_reset_synchronizer osc_reset (.clk(osc_clk), .async_reset(!main_locked), .reset(osc_rst));

  // DAC edge clocks and start-up
  logic [1:0] dac_edge_clk;
  logic dac_slow_clk;
  logic edge_stop, divider_reset, edge_ready;

  ECLKSYNCB bank6_edge_sync (.ECLKI(clk_250), .STOP(edge_stop), .ECLKO(dac_edge_clk[0]));
  ECLKSYNCB bank7_edge_sync (.ECLKI(clk_250), .STOP(edge_stop), .ECLKO(dac_edge_clk[1]));

  CLKDIVF #(.DIV("2.0")) dac_slow_divider (
    .CLKI(dac_edge_clk[0]), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(dac_slow_clk)
  );

  // The divider leaves reset while both edge clocks are stopped, and the
  // edge clocks start together afterwards. That way dac_slow and the two
  // edge clocks begin in the same phase in both banks.
  logic [4:0] startup_count;

  always_ff @(posedge osc_clk) begin
    if (osc_rst) begin
      startup_count <= '0;
      edge_stop <= 1'b1;
      divider_reset <= 1'b1;
      edge_ready <= 1'b0;
    end else begin
      if (!startup_count[4])
        startup_count <= startup_count + 1'b1;
      divider_reset <= startup_count < 5'd8;
      edge_stop <= startup_count < 5'd12;
      edge_ready <= startup_count[4];
    end
  end

  // Domain resets
  logic syn_rst, dac_slow_rst, eth_rst, ctrl_rst, link_tx_rst;

  comb_reset_synchronizer syn_reset (.clk(syn_clk), .async_reset(!syn_locked), .reset(syn_rst));
  comb_reset_synchronizer dac_slow_reset (
    .clk(dac_slow_clk), .async_reset(!main_locked || !edge_ready), .reset(dac_slow_rst)
  );
  comb_reset_synchronizer eth_reset (.clk(eth_clk), .async_reset(!main_locked), .reset(eth_rst));
  comb_reset_synchronizer ctrl_reset (.clk(ctrl_clk), .async_reset(!main_locked), .reset(ctrl_rst));
  comb_reset_synchronizer link_tx_reset (
    .clk(link_tx_clock), .async_reset(!main_locked), .reset(link_tx_rst)
  );
  // link_rx_rst waits for the link receiver
  /* verilator lint_off PINCONNECTEMPTY */
  comb_reset_synchronizer link_rx_reset (
    .clk(link_rx_clk), .async_reset(!main_locked), .reset()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Control plane
  logic        table_write, table_bank;
  logic [6:0]  table_tone;
  tone_entry_t table_entry;
  logic        commit_valid, commit_timed;
  logic [23:0] commit_frame;
  logic        commit_ready, commit_active_bank, commit_done, commit_late;
  logic [31:0] commit_landed_frame;
  logic [7:0]  commit_generation;
  logic [31:0] frame_count;
  logic [1:0]  out_mode;
  logic        out_offset_binary;
  logic [1:0]  out_pattern;
  logic [15:0] out_gain;
  logic [13:0] out_test_i, out_test_q;
  logic        out_clip_clear;
  logic [31:0] out_clip_count;
  logic        out_muted;
  logic        ctrl_pll_locked, ctrl_link_up;
  logic        mdio_out, mdio_oe;

  comb_bit_synchronizer lock_to_ctrl (
    .clk(ctrl_clk), .in_level(main_locked && syn_locked), .out_level(ctrl_pll_locked)
  );

  // The reference monitor and the link receiver are not built yet. STATUS
  // reports the PLL lock as reference present, and link up only means that
  // the forwarded link clock toggles.
  comb_clock_monitor link_clock_monitor (
    .watched_clk(link_rx_clk), .clk(ctrl_clk), .rst(ctrl_rst), .present(ctrl_link_up)
  );

  // Simulation shortens the 10 ms PHY reset to 64 ctrl cycles
  control_plane #(.P(P), .PHY_RESET_CYCLES(SIMULATION ? 64 : 625_000)) control (
    .eth_clk, .eth_rst, .eth_clk90(clk_125_shifted),
    .rgmii_rx_clk, .rgmii_rxd, .rgmii_rx_ctl,
    .rgmii_tx_clk, .rgmii_txd, .rgmii_tx_ctl,
    .phy_reset_n, .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio),
    .ctrl_clk, .ctrl_rst,
    .table_write, .table_bank, .table_tone, .table_entry,
    .commit_valid, .commit_timed, .commit_frame,
    .commit_ready, .commit_active_bank, .commit_done, .commit_late,
    .commit_landed_frame, .commit_generation, .frame_count,
    .out_mode, .out_offset_binary, .out_pattern, .out_gain, .out_test_i, .out_test_q,
    .out_clip_clear, .out_clip_count, .out_muted,
    .pll_locked(ctrl_pll_locked), .reference_present(ctrl_pll_locked), .link_up(ctrl_link_up)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // Tone path
  logic [P-1:0]       tone_valid, tone_first, other_valid;
  logic [P-1:0][7:0]  bin_home, bin_other;
  logic [P-1:0][17:0] u_home_re, u_home_im, v_home_re, v_home_im;
  logic [P-1:0][17:0] u_other_re, u_other_im, v_other_re, v_other_im;

  tone_path #(.P(P)) tones (
    .ctrl_clk, .ctrl_rst,
    .table_write, .table_bank, .table_tone, .table_entry,
    .commit_valid, .commit_timed, .commit_frame,
    .commit_ready, .commit_active_bank, .commit_done, .commit_late,
    .commit_landed_frame, .commit_generation, .frame_count,
    .syn_clk, .syn_rst,
    .tone_valid, .tone_first, .bin_home, .bin_other, .other_valid,
    .u_home_re, .u_home_im, .v_home_re, .v_home_im,
    .u_other_re, .u_other_im, .v_other_re, .v_other_im
  );

  // Bin assembler and IFFT, one engine per frame of the superframe
  logic [P-1:0]       bins_valid, bins_first;
  logic [P-1:0][17:0] bins_a_re, bins_a_im, bins_b_re, bins_b_im;
  logic [P-1:0][4:0]  bins_exponent, ifft_exponent;
  logic [P-1:0]       ifft_valid, ifft_first;
  logic [P-1:0][7:0]  ifft_index_a, ifft_index_b;
  logic [P-1:0][17:0] ifft_a_re, ifft_a_im, ifft_b_re, ifft_b_im;

  // Frame numbers for the read-out dither. Engine e carries frame S + e of
  // superframe S, and frame 0 is the first after the synthesis reset.
  logic [24:0] superframe_base;

  always_ff @(posedge syn_clk)
    if (syn_rst) superframe_base <= '0;
    else if (tone_valid[0] && tone_first[0]) superframe_base <= superframe_base + 25'(P);

  for (genvar e = 0; e < P; e++) begin : engine
    bin_assembler assembler (
      .clk(syn_clk), .rst(syn_rst),
      .in_valid(tone_valid[e]), .in_first(tone_first[e]),
      .in_frame(superframe_base + 25'(e)),
      .in_bin_home(bin_home[e]), .in_bin_other(bin_other[e]), .in_other_valid(other_valid[e]),
      .in_u_home_re(u_home_re[e]), .in_u_home_im(u_home_im[e]),
      .in_v_home_re(v_home_re[e]), .in_v_home_im(v_home_im[e]),
      .in_u_other_re(u_other_re[e]), .in_u_other_im(u_other_im[e]),
      .in_v_other_re(v_other_re[e]), .in_v_other_im(v_other_im[e]),
      .out_valid(bins_valid[e]), .out_first(bins_first[e]), .out_index(),
      .out_exponent(bins_exponent[e]),
      .out_a_re(bins_a_re[e]), .out_a_im(bins_a_im[e]),
      .out_b_re(bins_b_re[e]), .out_b_im(bins_b_im[e])
    );

    ifft256 transform (
      .clk(syn_clk), .rst(syn_rst),
      .in_valid(bins_valid[e]), .in_first(bins_first[e]),
      .in_a_re(bins_a_re[e]), .in_a_im(bins_a_im[e]),
      .in_b_re(bins_b_re[e]), .in_b_im(bins_b_im[e]),
      .in_exponent(bins_exponent[e]),
      .out_valid(ifft_valid[e]), .out_first(ifft_first[e]),
      .out_exponent(ifft_exponent[e]),
      .out_index_a(ifft_index_a[e]), .out_index_b(ifft_index_b[e]),
      .out_a_re(ifft_a_re[e]), .out_a_im(ifft_a_im[e]),
      .out_b_re(ifft_b_re[e]), .out_b_im(ifft_b_im[e])
    );
  end

  // Polyphase filter
  logic               samp_valid, samp_live;
  logic [P-1:0][25:0] samp_re, samp_im;

  polyphase_filter #(.P(P)) filter (
    .clk(syn_clk), .rst(syn_rst),
    .in_valid(ifft_valid), .in_first(ifft_first),
    .in_index_a(ifft_index_a), .in_index_b(ifft_index_b),
    .in_a_re(ifft_a_re), .in_a_im(ifft_a_im), .in_b_re(ifft_b_re), .in_b_im(ifft_b_im),
    .in_exponent(ifft_exponent),
    .out_valid(samp_valid), .out_live(samp_live), .out_re(samp_re), .out_im(samp_im)
  );

  // Output stage. Reference-loss mute is not built yet, so mute_request is
  // held low, and no register reads the FIFO underflow count yet.
  dac_output #(.P(P), .EDGE_SELECT(DAC_EDGE_SELECT)) output_stage (
    .syn_clk, .syn_rst,
    .samp_valid, .samp_live, .samp_re, .samp_im,
    .ctrl_clk, .ctrl_rst,
    .ctrl_mode(out_mode), .ctrl_offset_binary(out_offset_binary), .ctrl_pattern(out_pattern),
    .ctrl_gain(out_gain), .ctrl_test_i(out_test_i), .ctrl_test_q(out_test_q),
    .ctrl_clip_clear(out_clip_clear), .ctrl_clip_count(out_clip_count), .ctrl_muted(out_muted),
    .ctrl_underflow_count(),
    .mute_request(1'b0),
    .dac_slow_clk, .dac_slow_rst, .dac_edge_clk,
    .dac_data, .dac_clock
  );

  // Link transmitter placeholder. The link, tracking loops and sync window
  // are not built, so the data pairs idle low while the forwarded clock runs.
  // The forwarded clock cell gets no reset, because link_tx_rst belongs to
  // the unshifted clock and nothing would time that crossing.
  ODDRX1F link_clock_out (
    .SCLK(link_tx_clock_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(link_tx_clk)
  );

  for (genvar i = 0; i < 3; i++) begin : link_lane
    ODDRX1F link_data_out (
      .SCLK(link_tx_clock), .RST(link_tx_rst), .D0(1'b0), .D1(1'b0), .Q(link_tx_data[i])
    );
  end

  // The inbound link data and the flux-ramp sync have no receiver yet and
  // are left unread. Only the link clock is watched, for STATUS.

  // Status LEDs
  localparam int HEARTBEAT_BIT = SIMULATION ? 8 : 26;

  logic [HEARTBEAT_BIT:0] heartbeat;

  always_ff @(posedge syn_clk) begin
    if (syn_rst)
      heartbeat <= '0;
    else
      heartbeat <= heartbeat + 1'b1;
  end

  // The lock LED is driven from the oscillator, which keeps running when
  // the PLL clocks stop
  logic osc_pll_locked;

  comb_bit_synchronizer lock_to_osc (
    .clk(osc_clk), .in_level(main_locked && syn_locked), .out_level(osc_pll_locked)
  );

  logic eth_receive_clock_present;

  comb_clock_monitor rgmii_clock_monitor (
    .watched_clk(rgmii_rx_clk), .clk(ctrl_clk), .rst(ctrl_rst), .present(eth_receive_clock_present)
  );

  assign led[0] = osc_pll_locked;
  assign led[1] = heartbeat[HEARTBEAT_BIT];
  assign led[2] = eth_receive_clock_present;
  assign led[3] = out_muted;

endmodule
