// Tracking unit: the flux-ramp sync window and its commit events, the loop
// engine that turns inbound error words into offset targets, the freeze fed by
// the tone path's status stream, and the synthesis restart after a reference
// loss. Everything runs on ctrl_clk except the status writer on syn_clk.
module tracking #(
  parameter int P = 2,
  parameter int SYN_START_CLOCKS = P == 2 ? 9 : 14
) (
  input  logic        ctrl_clk, ctrl_rst,

  input  logic        flux_sync,
  input  logic        sync_enable,
  input  logic [15:0] sync_delay,
  input  logic [15:0] window_length,
  output logic        sync_tick,
  output logic        sync_enabled,
  output logic        send,

  input  logic        loop_write,
  input  logic        loop_bank,
  input  logic [6:0]  loop_tone,
  input  logic [15:0] loop_kp,
  input  logic [15:0] loop_ki,
  input  logic [26:0] loop_limit,
  input  logic        loop_enable,
  input  logic        tone_enable,

  input  logic        rx_valid,
  input  logic [1:0]  rx_kind,
  input  logic [6:0]  rx_index,
  input  logic [15:0] rx_value,

  input  logic        host_commit_valid,
  input  logic        host_commit_timed,
  input  logic [23:0] host_commit_frame,
  input  logic        host_commit_withdraw,
  output logic        host_commit_ready,
  output logic        host_commit_active_bank,
  output logic        host_commit_done,
  output logic        host_commit_late,
  output logic [31:0] host_commit_landed_frame,
  output logic [7:0]  host_commit_generation,

  output logic        commit_valid,
  output logic        commit_timed,
  output logic [23:0] commit_frame,
  output logic        commit_host,
  output logic        commit_offsets,
  output logic [1:0]  commit_offset_bank,
  input  logic        commit_ready,
  input  logic        commit_active_bank,
  input  logic        commit_landed,
  input  logic        commit_done,
  input  logic        commit_late,
  input  logic [31:0] commit_landed_frame,
  input  logic [7:0]  commit_generation,
  input  logic [31:0] frame_count,

  output logic        target_write,
  output logic [1:0]  target_bank,
  output logic [6:0]  target_tone,
  output logic [28:0] target_value,
  output logic        target_updated,

  input  logic        reference_lost,
  output logic        syn_hold,
  output logic        status_late,

  input  logic               syn_clk, syn_rst,
  input  logic               status_valid,
  input  logic [6:0]         status_tone,
  input  logic [31:0]        status_frame,
  input  logic [P-1:0][1:0]  status_fade,
  input  logic [P-1:0]       status_switched,
  input  logic [P-1:0]       status_fade_in_end
);

  localparam int GUARD_CLOCKS = 161;
  localparam int STATUS_LAG = 6;

  logic [31:0]  frame_number;
  logic [4:0]   frame_position;
  logic         grid_valid, grid_running, restart;
  logic         event_valid;
  logic [31:0]  event_frame;
  logic [127:0] fading, settled, switched;
  logic         switch_valid;
  logic         offsets_present;
  logic [1:0]   offsets_bank;
  logic         settings_bank, event_landed;

  assign sync_enabled = sync_enable;

  tracking_grid #(.SYN_START_CLOCKS(SYN_START_CLOCKS)) grid (
    .ctrl_clk, .ctrl_rst,
    .frame_count, .reference_lost, .sync_tick,
    .frame_number, .frame_position, .grid_valid, .grid_running, .restart, .syn_hold
  );

  tracking_window #(.GUARD_CLOCKS(GUARD_CLOCKS)) window (
    .ctrl_clk, .ctrl_rst,
    .flux_sync, .sync_enable, .sync_delay, .window_length,
    .frame_number, .frame_position, .grid_valid, .grid_running, .restart,
    .sync_tick, .event_valid, .event_frame, .send
  );

  tracking_status #(.P(P), .STATUS_LAG(STATUS_LAG)) status (
    .syn_clk, .syn_rst,
    .status_valid, .status_tone, .status_frame, .status_fade, .status_switched, .status_fade_in_end,
    .ctrl_clk, .ctrl_rst,
    .frame_number, .frame_position, .grid_valid, .restart, .sync_tick,
    .fading, .settled, .switch_valid, .switched, .status_late
  );

  tracking_loop loop (
    .ctrl_clk, .ctrl_rst,
    .rx_valid, .rx_kind, .rx_index, .rx_value,
    .loop_write, .loop_bank, .loop_tone, .loop_kp, .loop_ki, .loop_limit, .loop_enable, .tone_enable,
    .settings_bank,
    .fading, .settled, .switch_valid, .switched, .restart,
    .take(event_valid), .event_landed, .offsets_present, .offsets_bank,
    .target_write, .target_bank, .target_tone, .target_value, .target_updated
  );

  tracking_commit commit (
    .ctrl_clk, .ctrl_rst,
    .sync_enable, .frame_number, .frame_position, .grid_valid,
    .event_valid, .event_frame, .offsets_present, .offsets_bank,
    .loop_write, .loop_tone,
    .host_commit_valid, .host_commit_timed, .host_commit_frame, .host_commit_withdraw,
    .host_commit_ready, .host_commit_active_bank, .host_commit_done, .host_commit_late,
    .host_commit_landed_frame, .host_commit_generation,
    .commit_valid, .commit_timed, .commit_frame, .commit_host, .commit_offsets, .commit_offset_bank,
    .commit_ready, .commit_active_bank, .commit_landed, .commit_done, .commit_late,
    .commit_landed_frame, .commit_generation,
    .settings_bank, .event_landed
  );

endmodule
