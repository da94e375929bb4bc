// Comb synthesizer top level. comb_clocking makes every clock and domain
// reset, starts the DAC gearing and watches the reference. The comb path is
// tone path, bin assembler, IFFT, polyphase filter and DAC output, with the
// control plane and the tracking unit on the ctrl side of the tone path and
// the demodulator link on the right-side pins.
module comb_top #(
  parameter int P = 2,
  parameter bit SIMULATION = 0
) (
  input  logic        ref_clk,
  output logic [13:0] dac_data,
  output logic        dac_clock,
  input  logic        link_rx_clk,
  input  logic [2:0]  link_rx_data,
  output logic        link_tx_clk,
  output logic [2:0]  link_tx_data,
  input  logic        flux_sync,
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

  // Clocks and resets
  logic syn_clk, syn_rst, ctrl_clk, ctrl_rst, eth_clk, eth_clk90, eth_rst;
  logic link_tx_clock, link_tx_clock_shifted, link_tx_rst, link_rx_rst;
  logic dac_slow_clk, dac_slow_rst, osc_clk;
  logic [1:0] dac_edge_clk;
  logic mute_async, gearing_reset, reference_lost_osc, pll_locked;
  logic syn_hold;

  comb_clocking #(.P(P)) clocks (
    .ref_clk, .link_rx_clk,
    .syn_hold, .dac_slow_reset_request(1'b0),
    .syn_clk, .syn_rst, .ctrl_clk, .ctrl_rst, .eth_clk, .eth_clk90, .eth_rst,
    .link_tx_clock, .link_tx_clock_shifted, .link_tx_rst, .link_rx_rst,
    .dac_slow_clk, .dac_slow_rst, .dac_edge_clk, .osc_clk, .osc_rst(),
    .mute_async, .gearing_reset, .reference_lost_osc, .pll_locked
  );

  logic ctrl_pll_locked, ctrl_reference_lost;

  comb_bit_synchronizer lock_to_ctrl (
    .clk(ctrl_clk), .in_level(pll_locked), .out_level(ctrl_pll_locked)
  );
  // The loss reads as present only once ctrl has seen it go
  comb_bit_synchronizer #(.RESET_VALUE(1'b1)) reference_to_ctrl (
    .clk(ctrl_clk), .in_level(reference_lost_osc), .out_level(ctrl_reference_lost)
  );

  // Control plane
  logic        table_write, table_bank;
  logic [6:0]  table_tone;
  tone_entry_t table_entry;
  logic        loop_write, loop_bank, loop_enable, tone_enable;
  logic [6:0]  loop_tone;
  logic [15:0] loop_kp, loop_ki;
  logic [26:0] loop_limit;
  logic        host_commit_valid, host_commit_timed;
  logic [23:0] host_commit_frame;
  logic        host_commit_withdraw;
  logic        host_commit_ready, host_commit_active_bank, host_commit_done, host_commit_late;
  logic [31:0] host_commit_landed_frame;
  logic [7:0]  host_commit_generation;
  logic [31:0] frame_count;
  logic [1:0]  out_mode;
  logic        out_offset_binary;
  logic [1:0]  out_pattern;
  logic [15:0] out_gain;
  logic [13:0] out_test_i, out_test_q;
  logic        out_clip_clear;
  logic [31:0] out_clip_count;
  logic        out_muted;
  logic [31:0] single_freq, single_iq;
  logic [15:0] single_amp;
  logic        sync_enable;
  logic [15:0] sync_delay, window_length;
  logic        clear_crc_errors, clear_align_lost;
  logic        link_aligned, link_up;
  logic [31:0] crc_errors, align_lost, frames_good;
  logic [1:0]  snap_point, snap_trigger;
  logic [6:0]  snap_first;
  logic [7:0]  snap_count;
  logic        snap_arm, snap_abort, snap_armed, snap_capturing, snap_done;
  logic [14:0] snap_entries;
  logic [31:0] snap_frame;
  logic        snap_read, snap_read_done;
  logic [14:0] snap_read_address;
  logic [31:0] snap_read_data;
  logic        mdio_out, mdio_oe;

  // Simulation shortens the 10 ms PHY reset to 64 ctrl cycles
  control_plane #(.P(P), .PHY_RESET_CYCLES(SIMULATION ? 64 : 625_000)) control (
    .eth_clk, .eth_rst, .eth_clk90,
    .rgmii_rx_clk, .rgmii_rxd, .rgmii_rx_ctl,
    .rgmii_tx_clk, .rgmii_txd, .rgmii_tx_ctl,
    .phy_reset_n, .mdc, .mdio_out, .mdio_oe, .mdio_in(mdio),
    .ctrl_clk, .ctrl_rst,
    .table_write, .table_bank, .table_tone, .table_entry,
    .loop_write, .loop_bank, .loop_tone, .loop_kp, .loop_ki, .loop_limit, .loop_enable, .tone_enable,
    .commit_valid(host_commit_valid), .commit_timed(host_commit_timed),
    .commit_frame(host_commit_frame), .commit_withdraw(host_commit_withdraw),
    .commit_ready(host_commit_ready), .commit_active_bank(host_commit_active_bank),
    .commit_done(host_commit_done), .commit_late(host_commit_late),
    .commit_landed_frame(host_commit_landed_frame), .commit_generation(host_commit_generation),
    .frame_count,
    .out_mode, .out_offset_binary, .out_pattern, .out_gain, .out_test_i, .out_test_q,
    .out_clip_clear, .out_clip_count, .out_muted,
    .single_freq, .single_amp, .single_iq,
    .sync_enable, .sync_delay, .window_length,
    .clear_crc_errors, .clear_align_lost,
    .link_aligned, .link_up, .crc_errors, .align_lost, .frames_good,
    .snap_point, .snap_trigger, .snap_first, .snap_count, .snap_arm, .snap_abort,
    .snap_armed, .snap_capturing, .snap_done, .snap_entries, .snap_frame,
    .snap_read, .snap_read_address, .snap_read_done, .snap_read_data,
    .pll_locked(ctrl_pll_locked), .reference_present(!ctrl_reference_lost)
  );

  assign mdio = mdio_oe ? mdio_out : 1'bz;

  // Tracking, sync window and commit events
  logic        sync_tick, sync_enabled, send;
  logic        rx_valid;
  logic [1:0]  rx_kind;
  logic [6:0]  rx_index;
  logic [15:0] rx_value;
  logic        commit_valid, commit_timed, commit_host, commit_offsets;
  logic [23:0] commit_frame;
  logic [1:0]  commit_offset_bank;
  logic        commit_ready, commit_active_bank, commit_landed, commit_done, commit_late;
  logic [31:0] commit_landed_frame;
  logic [7:0]  commit_generation;
  logic        target_write, target_updated;
  logic [1:0]  target_bank;
  logic [6:0]  target_tone;
  logic [28:0] target_value;
  logic        status_valid;
  logic [6:0]  status_tone;
  logic [31:0] status_frame;
  logic [P-1:0][1:0]  status_fade;
  logic [P-1:0]       status_switched, status_fade_in_end, status_landed;
  logic [P-1:0][31:0] status_freq;

  tracking #(.P(P)) track (
    .ctrl_clk, .ctrl_rst,
    .flux_sync, .sync_enable, .sync_delay, .window_length,
    .sync_tick, .sync_enabled, .send,
    .loop_write, .loop_bank, .loop_tone, .loop_kp, .loop_ki, .loop_limit, .loop_enable, .tone_enable,
    .rx_valid, .rx_kind, .rx_index, .rx_value,
    .host_commit_valid, .host_commit_timed, .host_commit_frame, .host_commit_withdraw,
    .host_commit_ready, .host_commit_active_bank, .host_commit_done, .host_commit_late,
    .host_commit_landed_frame, .host_commit_generation,
    .commit_valid, .commit_timed, .commit_frame, .commit_host, .commit_offsets, .commit_offset_bank,
    .commit_ready, .commit_active_bank, .commit_landed, .commit_done, .commit_late,
    .commit_landed_frame, .commit_generation, .frame_count,
    .target_write, .target_bank, .target_tone, .target_value, .target_updated,
    .reference_lost(ctrl_reference_lost), .syn_hold, .status_late(),
    .syn_clk, .syn_rst,
    .status_valid, .status_tone, .status_frame, .status_fade, .status_switched, .status_fade_in_end
  );

  // Tone path
  logic [P-1:0]       tone_valid, tone_first, other_valid;
  logic [P-1:0][7:0]  bin_home, bin_other;
  logic [P-1:0][17:0] u_home_re, u_home_im, v_home_re, v_home_im;
  logic [P-1:0][17:0] u_other_re, u_other_im, v_other_re, v_other_im;

  tone_path #(.P(P)) tones (
    .ctrl_clk, .ctrl_rst,
    .table_write, .table_bank, .table_tone, .table_entry,
    .target_write, .target_bank, .target_tone, .target_value, .target_updated,
    .commit_valid, .commit_timed, .commit_frame, .commit_host, .commit_offsets, .commit_offset_bank,
    .commit_ready, .commit_active_bank, .commit_landed, .commit_done, .commit_late,
    .commit_landed_frame, .commit_generation, .frame_count,
    .syn_clk, .syn_rst,
    .tone_valid, .tone_first, .bin_home, .bin_other, .other_valid,
    .u_home_re, .u_home_im, .v_home_re, .v_home_im,
    .u_other_re, .u_other_im, .v_other_re, .v_other_im,
    .status_valid, .status_tone, .status_frame, .status_fade, .status_switched,
    .status_fade_in_end, .status_landed, .status_freq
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
  logic        superframe_started;

  // The count steps a clock after the first beat, where every assembler has
  // already taken the old value, so the enable can come from a register.
  always_ff @(posedge syn_clk) begin
    superframe_started <= !syn_rst && tone_valid[0] && tone_first[0];
    if (syn_rst) superframe_base <= '0;
    else if (superframe_started) superframe_base <= superframe_base + 25'(P);
  end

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

  // Output stage
  logic             dac_snap_valid;
  logic [1:0][13:0] dac_snap_i, dac_snap_q;

  dac_output #(.P(P), .EDGE_SELECT(DAC_EDGE_SELECT)) output_stage (
    .syn_clk, .syn_rst,
    .samp_valid, .samp_live, .samp_re, .samp_im,
    .ctrl_clk, .ctrl_rst,
    .ctrl_mode(out_mode), .ctrl_offset_binary(out_offset_binary), .ctrl_pattern(out_pattern),
    .ctrl_gain(out_gain), .ctrl_test_i(out_test_i), .ctrl_test_q(out_test_q),
    .ctrl_clip_clear(out_clip_clear), .ctrl_clip_count(out_clip_count), .ctrl_muted(out_muted),
    .ctrl_underflow_count(),
    .ctrl_single_freq(single_freq), .ctrl_single_amp(single_amp), .ctrl_single_iq(single_iq),
    .mute_async, .gearing_reset,
    .dac_slow_clk, .dac_slow_rst, .dac_edge_clk,
    .dac_data, .dac_clock,
    .snap_valid(dac_snap_valid), .snap_i(dac_snap_i), .snap_q(dac_snap_q)
  );

  // Demodulator link
  link_receive link_in (
    .link_rx_clk, .link_rx_rst, .link_rx_data,
    .ctrl_clk, .ctrl_rst,
    .rx_valid, .rx_kind, .rx_index, .rx_value,
    .link_aligned, .link_up, .crc_errors, .align_lost, .frames_good,
    .clear_crc_errors, .clear_align_lost,
    .sync_enabled, .sync_tick
  );

  link_transmit #(.P(P)) link_out (
    .syn_clk, .syn_rst,
    .status_valid, .status_tone, .status_frame, .status_landed, .status_freq,
    .ctrl_clk, .ctrl_rst, .send,
    .link_tx_clock, .link_tx_clock_shifted, .link_tx_rst,
    .link_tx_clk, .link_tx_data
  );

  // Snapshots
  snapshot #(.P(P)) capture (
    .ctrl_clk, .ctrl_rst,
    .point(snap_point), .trigger(snap_trigger), .first_tone(snap_first), .tone_count(snap_count),
    .arm_capture(snap_arm), .abort_capture(snap_abort),
    .sync_tick, .crc_errors, .clip_count(out_clip_count),
    .armed(snap_armed), .capturing(snap_capturing), .done(snap_done),
    .entries(snap_entries), .first_frame(snap_frame),
    .read(snap_read), .read_address(snap_read_address),
    .read_done(snap_read_done), .read_data(snap_read_data),
    .syn_clk, .syn_rst,
    .tone_valid, .tone_first, .bins_valid, .bins_first, .other_valid,
    .u_home_re, .u_home_im, .u_other_re, .u_other_im,
    .bins_exponent, .bins_a_re, .bins_a_im, .bins_b_re, .bins_b_im,
    .dac_slow_clk, .dac_slow_rst,
    .snap_valid(dac_snap_valid), .snap_i(dac_snap_i), .snap_q(dac_snap_q)
  );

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
    .clk(osc_clk), .in_level(pll_locked && !reference_lost_osc), .out_level(osc_pll_locked)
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
