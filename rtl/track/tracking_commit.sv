// Commit arbiter between the register file's host commits and the commit
// events of the sync windows. With the sync enabled a host request waits for
// the next event and lands with it, and the register file sees it done 128
// clocks after the landing frame starts, when the host bank is free again.
// With the sync disabled host requests pass straight to the tone path. It also
// keeps the loop settings bank in step with the host landings.
module tracking_commit (
  input  logic        ctrl_clk, ctrl_rst,
  input  logic        sync_enable,
  input  logic [31:0] frame_number,
  input  logic [4:0]  frame_position,
  input  logic        grid_valid,

  input  logic        event_valid,
  input  logic [31:0] event_frame,
  input  logic        offsets_present,
  input  logic [1:0]  offsets_bank,

  input  logic        loop_write,
  input  logic [6:0]  loop_tone,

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

  output logic        settings_bank,
  output logic        event_landed
);

  localparam int RELEASE_FRAMES = 4;

  typedef enum logic [1:0] {NONE, PASS, EVENT} outstanding_t;
  outstanding_t outstanding;

  logic        copying;
  logic        host_waiting, host_waiting_timed;
  logic [23:0] host_waiting_frame;
  logic        pass_pending, pass_timed;
  logic [23:0] pass_frame;
  logic        request_pending, request_host, request_offsets;
  logic [23:0] request_frame;
  logic [1:0]  request_bank;
  logic        issued_host, issued_timed;
  logic [23:0] issued_frame;
  logic        bank_next;
  logic        host_inflight, result_ready, release_due;
  logic [31:0] landing_frame;
  logic        issue_event, issue_pass;
  logic        release_now;

  assign issue_event = outstanding == NONE && commit_ready && request_pending;
  assign issue_pass = outstanding == NONE && commit_ready && !request_pending && pass_pending;

  assign release_now = host_inflight && frame_position == 5'd31
                       && frame_number == landing_frame + 32'(RELEASE_FRAMES - 1);

  assign host_commit_active_bank = commit_active_bank;
  assign host_commit_ready = !ctrl_rst && !host_inflight && !pass_pending && outstanding != PASS
                             && (sync_enable || (!host_waiting && !request_pending
                                                 && outstanding == NONE && commit_ready));

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      outstanding <= NONE;
      copying <= 1'b0;
      host_waiting <= 1'b0;
      pass_pending <= 1'b0;
      request_pending <= 1'b0;
      host_inflight <= 1'b0;
      result_ready <= 1'b0;
      release_due <= 1'b0;
      commit_valid <= 1'b0;
      host_commit_done <= 1'b0;
      event_landed <= 1'b0;
      settings_bank <= commit_active_bank;
      host_commit_late <= 1'b0;
      host_commit_landed_frame <= '0;
      host_commit_generation <= '0;
    end else begin
      commit_valid <= 1'b0;
      host_commit_done <= 1'b0;
      event_landed <= 1'b0;

      // A new copy into the inactive host bank replaces a waiting request,
      // and a withdrawal drops it at once
      if (loop_write && loop_tone == 7'd0) begin
        copying <= 1'b1;
        host_waiting <= 1'b0;
      end else if (loop_write && loop_tone == 7'd127) begin
        copying <= 1'b0;
      end

      // Host requests from the register file
      if (host_commit_valid && !sync_enable) begin
        pass_pending <= 1'b1;
        pass_timed <= host_commit_timed;
        pass_frame <= host_commit_frame;
      end else if (host_commit_valid) begin
        host_waiting <= 1'b1;
        host_waiting_timed <= host_commit_timed;
        host_waiting_frame <= host_commit_frame;
      end else if (host_commit_withdraw) begin
        host_waiting <= 1'b0;
      end else if (host_waiting && !sync_enable) begin
        host_waiting <= 1'b0;
        pass_pending <= 1'b1;
        pass_timed <= host_waiting_timed;
        pass_frame <= host_waiting_frame;
      end

      // Commit event at its cutoff
      if (!grid_valid) begin
        request_pending <= 1'b0;
      end else if (event_valid) begin
        request_pending <= 1'b1;
        request_frame <= event_frame[23:0];
        request_host <= host_waiting && !copying && !host_commit_withdraw;
        request_offsets <= offsets_present;
        request_bank <= offsets_bank;
        landing_frame <= event_frame;
        if (host_waiting && !copying && !host_commit_withdraw) begin
          // An offer in this very clock counts for the next event
          if (!host_commit_valid)
            host_waiting <= 1'b0;
          host_inflight <= 1'b1;
          result_ready <= 1'b0;
          release_due <= 1'b0;
        end
      end

      // One request at a time to the tone path, events first
      if (issue_event) begin
        request_pending <= 1'b0;
        commit_valid <= 1'b1;
        commit_timed <= 1'b1;
        commit_frame <= request_frame;
        commit_host <= request_host;
        commit_offsets <= request_offsets;
        commit_offset_bank <= request_bank;
        outstanding <= EVENT;
        issued_host <= request_host;
        issued_timed <= 1'b1;
        issued_frame <= request_frame;
        bank_next <= !commit_active_bank;
      end else if (issue_pass) begin
        pass_pending <= 1'b0;
        commit_valid <= 1'b1;
        commit_timed <= pass_timed;
        commit_frame <= pass_frame;
        commit_host <= 1'b1;
        commit_offsets <= 1'b0;
        commit_offset_bank <= '0;
        outstanding <= PASS;
        issued_host <= 1'b1;
        issued_timed <= pass_timed;
        issued_frame <= pass_frame;
        bank_next <= !commit_active_bank;
      end

      // Landing and done
      if (commit_landed && outstanding == EVENT)
        event_landed <= 1'b1;
      if (commit_landed && outstanding == PASS && !issued_timed)
        settings_bank <= bank_next;
      if (commit_done && outstanding != NONE) begin
        outstanding <= NONE;
        if (issued_host) begin
          host_commit_late <= commit_late;
          host_commit_landed_frame <= commit_landed_frame;
          host_commit_generation <= commit_generation;
          settings_bank <= bank_next;
        end
        if (outstanding == PASS)
          host_commit_done <= 1'b1;
        else if (issued_host)
          result_ready <= 1'b1;
      end

      // Settings follow a host landing from the first clock of its frame
      if (frame_position == 5'd0 && issued_host && outstanding != NONE && issued_timed
          && frame_number[23:0] == issued_frame)
        settings_bank <= bank_next;

      // Host bank free again 128 clocks into the landing frame
      if (release_now)
        release_due <= 1'b1;
      if (host_inflight && result_ready && (release_now || release_due || !grid_valid)) begin
        host_inflight <= 1'b0;
        host_commit_done <= 1'b1;
      end
    end
  end

  always @(posedge ctrl_clk)
    if (!ctrl_rst) begin
      assert (!(event_valid && request_pending))
        else $error("commit event while the previous one was not yet sent");
      assert (!(loop_write && host_inflight))
        else $error("host bank written while its commit lands");
    end

endmodule
