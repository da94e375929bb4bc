// Flux-ramp sync window: the synchronized edge, SYNC_DELAY and WINDOW_LENGTH,
// one commit event per window at its cutoff, and the outbound send pulse.
module tracking_window #(
  parameter int GUARD_CLOCKS = 161
) (
  input  logic        ctrl_clk, ctrl_rst,
  input  logic        flux_sync,
  input  logic        sync_enable,
  input  logic [15:0] sync_delay,
  input  logic [15:0] window_length,
  input  logic [31:0] frame_number,
  input  logic [4:0]  frame_position,
  input  logic        grid_valid,
  input  logic        grid_running,
  input  logic        restart,
  output logic        sync_tick,
  output logic        event_valid,
  output logic [31:0] event_frame,
  output logic        send
);

  localparam int MINIMUM_WINDOW = 32 + 2 * GUARD_CLOCKS;
  // The cutoff 32b - G falls on one fixed clock of its frame, EVENT_LEAD
  // frames before b (clock 31, six frames before, for G = 161)
  localparam int CUTOFF_POSITION = (32 - GUARD_CLOCKS % 32) % 32;
  localparam int EVENT_LEAD = (CUTOFF_POSITION + GUARD_CLOCKS) / 32;
  localparam int OUTBOUND_DELAY = 32;
  localparam int FREE_RUNNING_FRAMES = 16;

  // Sync edge

  logic sync_level, sync_previous;

  comb_bit_synchronizer sync_synchronizer (
    .clk(ctrl_clk), .in_level(flux_sync), .out_level(sync_level)
  );

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      sync_previous <= 1'b1;
      sync_tick <= 1'b0;
    end else begin
      sync_previous <= sync_level;
      sync_tick <= sync_level && !sync_previous;
    end
  end

  // Window, counted in clocks from the edge

  logic        active, cutoff_done, start_valid;
  logic [16:0] elapsed, opening, closing;
  logic        accept;
  logic [16:0] now_elapsed, now_opening, now_closing;
  logic        now_cutoff_done, now_start_valid;
  logic        window_open, window_start, window_end, cutoff;
  logic [15:0] length;

  assign length = window_length < 16'(MINIMUM_WINDOW) ? 16'(MINIMUM_WINDOW) : window_length;
  assign accept = sync_tick && sync_enable && !(active && elapsed < closing);

  always_comb begin
    if (accept) begin
      now_elapsed = '0;
      now_opening = 17'(sync_delay);
      now_closing = 17'(sync_delay) + 17'(length);
      now_cutoff_done = 1'b0;
      now_start_valid = 1'b0;
    end else begin
      now_elapsed = elapsed;
      now_opening = opening;
      now_closing = closing;
      now_cutoff_done = cutoff_done;
      now_start_valid = start_valid;
    end
    window_open = (accept || active) && now_elapsed >= now_opening && now_elapsed < now_closing;
    window_start = window_open && now_elapsed == now_opening;
    window_end = active && elapsed == closing;
    cutoff = window_open && frame_position == 5'(CUTOFF_POSITION) && !now_cutoff_done && grid_valid
             && (window_start ? 1'b1 : now_start_valid);
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      active <= 1'b0;
      elapsed <= '0;
      opening <= '0;
      closing <= '0;
      cutoff_done <= 1'b0;
      start_valid <= 1'b0;
    end else begin
      if (accept)
        active <= 1'b1;
      else if (window_end)
        active <= 1'b0;
      if (accept || active)
        elapsed <= now_elapsed + 17'd1;
      opening <= now_opening;
      closing <= now_closing;
      cutoff_done <= now_cutoff_done || cutoff;
      // A window that starts while the grid is not valid, or that sees a
      // restart before its cutoff, gives no event
      if (restart)
        start_valid <= 1'b0;
      else if (window_start)
        start_valid <= grid_valid;
      else
        start_valid <= now_start_valid;
    end
  end

  assign event_valid = cutoff;
  assign event_frame = frame_number + 32'(EVENT_LEAD);

  // Outbound send pulses. With the sync off they come at the first clock of
  // every 16th frame of the run, so they follow the frame grid through a restart.

  logic       sending;
  logic [5:0] send_count;
  logic       window_send, free_send;
  logic       free_due;

  assign free_due = grid_running && frame_position == 5'd31
                    && frame_number[$clog2(FREE_RUNNING_FRAMES)-1:0] == '1 && frame_number != '1;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      sending <= 1'b0;
      send_count <= '0;
      window_send <= 1'b0;
      free_send <= 1'b0;
    end else begin
      if (window_end) begin
        sending <= 1'b1;
        send_count <= 6'd1;
      end else if (sending) begin
        send_count <= send_count + 6'd1;
        if (send_count == 6'(OUTBOUND_DELAY - 1))
          sending <= 1'b0;
      end

      window_send <= sending && send_count == 6'(OUTBOUND_DELAY - 1);
      free_send <= free_due;
    end
  end

  // A free-running send is dropped in the clock the sync is enabled
  assign send = window_send || (free_send && !sync_enable);

endmodule
