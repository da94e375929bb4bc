// Commit scheduling and the frame counter, with their ctrl/syn crossings.
// The syn side counts tones and superframes, and at the last clock of every
// superframe decides whether a waiting request lands in the next one and at
// which frame. It then hands the tone path the host bank, generation and
// flags of each of the P frames. A request that switches the host bank is
// acknowledged once its landing superframe has been read, so ctrl never
// writes a host bank that is still being read. A request without a host
// table that was held across a syn reset, or whose target lies 64 frames or
// more ahead, names a frame of an earlier run. It is voided, which means it
// is answered at once as late, with landed and done, and changes nothing.
//
// Crossings, every one between flops:
//   request            ctrl to syn, level through two flops. Its bus (timed,
//                      frame, host, offsets, banks, serial) is loaded with the rise and
//                      held until syn is idle again, because ctrl accepts
//                      nothing before that.
//   engaged, landed,   syn to ctrl, levels through two flops each. The result
//   done               bus (late, landed frame, generation) is loaded one syn
//                      clock before landed rises and held until the next
//                      landing or void.
//   active_bank        syn to ctrl, level through two flops. It changes on the
//                      clock that raises done, so it has settled in ctrl long
//                      before commit_ready returns.
//   frame count        syn to ctrl, gray-coded superframe counter through two
//                      flops per bit, at P=3 after a first flop on the falling
//                      ctrl edge. One bit changes per 128 syn clocks.
module tone_commit_control #(
  parameter int P = 2
) (
  input  logic ctrl_clk, ctrl_rst,
  input  logic        commit_valid,
  input  logic        commit_timed,
  input  logic [23:0] commit_frame,
  input  logic        commit_host,
  input  logic        commit_offsets,
  input  logic [1:0]  commit_offset_bank,
  output logic        commit_ready,
  output logic        commit_active_bank,
  output logic        commit_landed,
  output logic        commit_done,
  output logic        commit_late,
  output logic [31:0] commit_landed_frame,
  output logic [7:0]  commit_generation,
  output logic [31:0] frame_count,
  input  logic syn_clk, syn_rst,
  output logic [6:0]        tone_index,
  output logic [P-1:0]      frame_bank,
  output logic [P-1:0][7:0] frame_generation,
  output logic [P-1:0]      frame_offsets,
  output logic [P-1:0]      frame_landed,
  output logic              offsets_read,
  output logic [1:0]        offsets_bank
);

  // Crossing registers

  logic        request;
  logic        request_timed;
  logic [23:0] request_frame;
  logic        request_bank;
  logic        request_host;
  logic        request_offsets;
  logic [1:0]  request_offset_bank;
  logic        request_serial;

  logic        syn_engaged, syn_landed, syn_done;
  logic        active_bank;
  logic        result_late;
  logic [31:0] result_frame;
  logic [7:0]  result_generation;
  logic [31:0] frame_gray;

  logic request_meta, request_seen;
  logic engaged_meta, engaged_seen;
  logic landed_meta, landed_seen;
  logic done_meta, done_seen;
  logic bank_meta, bank_seen;
  logic [31:0] gray_meta, gray_seen;
  logic [31:0] gray_early;

  // The held buses and the synchronizers have no reset, so that a reset of one
  // domain leaves the other domain's view intact. active_bank and its
  // generation survive every reset, so the comb restarts from the bank last
  // committed and the next commit counts on from it. Both start at 0 after
  // configuration.
  logic [7:0] active_generation;

  initial begin
    active_bank = 1'b0;
    active_generation = '0;
    request_serial = 1'b0;
  end

  // ctrl side

  // At P=3 a superframe starts at any of four points of a ctrl clock, and a
  // count taken on the rising edge would reach the grid a clock early at two
  // of them. Taking it on the falling edge first makes FRAME_COUNT change in
  // clock 4 of the frame at every phase, as after a restart.
  if (P == 3) begin : falling_capture
    always_ff @(negedge ctrl_clk)
      gray_early <= frame_gray;
  end else begin : rising_capture
    assign gray_early = frame_gray;
  end

  always_ff @(posedge ctrl_clk) begin
    {engaged_seen, engaged_meta} <= {engaged_meta, syn_engaged};
    {landed_seen, landed_meta} <= {landed_meta, syn_landed};
    {done_seen, done_meta} <= {done_meta, syn_done};
    {bank_seen, bank_meta} <= {bank_meta, active_bank};
    {gray_seen, gray_meta} <= {gray_meta, gray_early};
  end

  // done_seen and landed_seen are checked as well because engaged, landed and
  // done fall on the same syn clock and their synchronizers may resolve a ctrl
  // clock apart.
  assign commit_ready = !ctrl_rst && !request && !engaged_seen && !landed_seen && !done_seen;
  assign commit_active_bank = bank_seen;

  always_ff @(posedge ctrl_clk)
    if (commit_valid && commit_ready) begin
      request_timed <= commit_timed;
      request_frame <= commit_frame;
      request_bank <= !bank_seen;
      request_host <= commit_host;
      request_offsets <= commit_offsets;
      request_offset_bank <= commit_offset_bank;
      request_serial <= !request_serial;
    end

  // landed and done rise together for a request without a host table, and the
  // landing is then reported with done, whichever synchronizer resolves first.
  logic landed_reported;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      request <= 1'b0;
      landed_reported <= 1'b0;
      commit_landed <= 1'b0;
      commit_done <= 1'b0;
      commit_late <= 1'b0;
      commit_landed_frame <= '0;
      commit_generation <= '0;
    end else begin
      commit_landed <= 1'b0;
      commit_done <= 1'b0;
      if (commit_valid && commit_ready) begin
        request <= 1'b1;
        landed_reported <= 1'b0;
      end else if (request) begin
        if ((landed_seen || done_seen) && !landed_reported) begin
          landed_reported <= 1'b1;
          commit_landed <= 1'b1;
          commit_late <= result_late;
          commit_landed_frame <= result_frame;
          commit_generation <= result_generation;
        end
        if (done_seen) begin
          request <= 1'b0;
          commit_done <= 1'b1;
        end
      end
    end
  end

  // Frame count for ctrl

  function automatic logic [31:0] times_p(input logic [31:0] value);
    times_p = '0;
    for (int position = 0; position < 8; position++)
      if (((P >> position) & 1) != 0)
        times_p = times_p + (value << position);
  endfunction

  logic [31:0] superframes_binary;
  logic [31:0] superframes_seen;

  always_comb
    for (int position = 0; position < 32; position++)
      superframes_binary[position] = ^(gray_seen >> position);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      superframes_seen <= '0;
      frame_count <= '0;
    end else begin
      superframes_seen <= superframes_binary;
      frame_count <= times_p(superframes_seen);
    end
  end

  // syn side: superframe sequencing

  // A commit event targets at most five frames past the next superframe
  localparam int VOID_DISTANCE = 64;

  typedef enum logic [1:0] {IDLE, WAITING, LANDING, DONE} commit_state_t;
  commit_state_t commit_state;

  logic        pending_timed;
  logic [23:0] pending_frame;
  logic        pending_bank;
  logic        pending_host;
  logic        pending_offsets;
  logic [1:0]  pending_offset_bank;
  logic        current_bank;
  logic [7:0]  generation;
  logic [31:0] superframe_count;

  always_ff @(posedge syn_clk)
    {request_seen, request_meta} <= {request_meta, request};

  logic        last_tone;
  logic [31:0] next_frame;
  logic [31:0] next_count;
  logic [23:0] distance;
  logic        on_time, late, can_land, lands;
  logic [7:0]  landing_offset;
  logic [31:0] landing_frame;
  logic [1:0]  decision_age;
  logic        beyond_reach, stale_request;
  logic        decided, discards;

  assign next_count = superframe_count + 32'd1;

  // Landing decision. It settles three clocks after a capture or a new
  // superframe and is used at the last tone only, so a request captured in the
  // last three clocks of a superframe waits for the next one.
  always_ff @(posedge syn_clk) begin
    distance <= pending_frame - next_frame[23:0];
    on_time <= pending_timed && distance < 24'(P);
    // A timed target up to 2^23 frames behind the next superframe is late.
    late <= pending_timed && distance[23];
    landing_offset <= pending_timed && distance < 24'(P) ? distance[7:0] : 8'd0;
    can_land <= !pending_timed || on_time || late;
    beyond_reach <= pending_timed && !distance[23] && distance >= 24'(VOID_DISTANCE);
    landing_frame <= next_frame + 32'(landing_offset);
  end

  always_ff @(posedge syn_clk)
    if (syn_rst || last_tone || (commit_state == IDLE && request_seen))
      decision_age <= '0;
    else if (decision_age != 2'd3)
      decision_age <= decision_age + 2'd1;

  // Stale requests. The flag has no reset because syn_rst is what sets it,
  // and it clears only when ctrl withdraws the request.
  always_ff @(posedge syn_clk)
    if (!request_seen)
      stale_request <= 1'b0;
    else if (syn_rst)
      stale_request <= 1'b1;

  // A host request whose switch became permanent just before a syn reset, and
  // which ctrl still holds because it has not yet seen done, must not land a
  // second time. It is answered from the result bus at once. The flag and the
  // serial of that request have no reset either. The serial, which flips with
  // every request, keeps the next request from being taken for it if the syn
  // clock stood still while ctrl finished one request and issued another.
  logic request_finished, finished_serial;

  always_ff @(posedge syn_clk)
    if (!request_seen) begin
      request_finished <= 1'b0;
    end else if (!syn_rst && last_tone && commit_state == LANDING && pending_host) begin
      request_finished <= 1'b1;
      finished_serial <= request_serial;
    end

  assign decided = commit_state == WAITING && request_seen && decision_age == 2'd3;
  assign discards = decided && !pending_host && (stale_request || beyond_reach);
  assign lands = decided && can_land && !discards;

  // A switch becomes permanent only when its superframe has been read. A syn
  // reset before that leaves active_bank and active_generation as they were,
  // and the request, which ctrl still holds, lands again after the reset.
  always_ff @(posedge syn_clk)
    if (!syn_rst && last_tone && commit_state == LANDING && pending_host) begin
      active_bank <= pending_bank;
      active_generation <= generation;
    end

  // Frame 0 after a reset counts as a landing for the status stream.
  always_ff @(posedge syn_clk) begin
    if (syn_rst) begin
      tone_index <= '0;
      last_tone <= 1'b0;
      next_frame <= 32'(P);
      superframe_count <= '0;
      frame_gray <= '0;
      generation <= active_generation;
      current_bank <= active_bank;
      frame_bank <= {P{active_bank}};
      frame_generation <= {P{active_generation}};
      frame_offsets <= '0;
      frame_landed <= P'(1);
      offsets_read <= 1'b0;
    end else begin
      tone_index <= tone_index + 7'd1;
      last_tone <= tone_index == 7'd126;
      if (last_tone) begin
        next_frame <= next_frame + 32'(P);
        superframe_count <= next_count;
        frame_gray <= next_count ^ (next_count >> 1);
        for (int frame = 0; frame < P; frame++) begin
          if (lands && pending_host && 8'(frame) >= landing_offset) begin
            frame_bank[frame] <= pending_bank;
            frame_generation[frame] <= generation + 8'd1;
          end else begin
            frame_bank[frame] <= current_bank;
            frame_generation[frame] <= generation;
          end
          frame_landed[frame] <= lands && 8'(frame) == landing_offset;
          frame_offsets[frame] <= lands && pending_offsets && 8'(frame) == landing_offset;
        end
        offsets_read <= lands && pending_offsets;
        if (lands && pending_host) begin
          current_bank <= pending_bank;
          generation <= generation + 8'd1;
        end
      end
    end
  end

  // The target bank is taken at the landing, because ctrl may send the next
  // request while the landing superframe is still being read.
  always_ff @(posedge syn_clk)
    if (last_tone && lands)
      offsets_bank <= pending_offset_bank;

  // Result bus, never reset. Its values are taken every clock and loaded a
  // clock after the landing or void, so that the landing decision drives one
  // flop and not the enables of the whole bus. A void reports the first frame
  // of the next superframe.
  logic        result_load, result_settled;
  logic        candidate_late;
  logic [31:0] candidate_frame;
  logic [7:0]  candidate_generation;

  always_ff @(posedge syn_clk) begin
    candidate_late <= late || discards;
    candidate_frame <= discards ? next_frame : landing_frame;
    candidate_generation <= pending_host ? generation + 8'd1 : generation;
    result_load <= !syn_rst && ((last_tone && lands) || discards);
    if (!syn_rst && result_load) begin
      result_late <= candidate_late;
      result_frame <= candidate_frame;
      result_generation <= candidate_generation;
    end
  end

  // syn side: handshake

  always_ff @(posedge syn_clk) begin
    if (syn_rst) begin
      commit_state <= IDLE;
      syn_engaged <= 1'b0;
      syn_landed <= 1'b0;
      syn_done <= 1'b0;
      result_settled <= 1'b0;
    end else begin
      result_settled <= result_load || (result_settled && commit_state == LANDING);
      unique case (commit_state)
        IDLE:
          if (request_seen && request_finished && finished_serial == request_serial) begin
            syn_engaged <= 1'b1;
            syn_landed <= 1'b1;
            syn_done <= 1'b1;
            commit_state <= DONE;
          end else if (request_seen) begin
            pending_timed <= request_timed;
            pending_frame <= request_frame;
            pending_bank <= request_bank;
            pending_host <= request_host;
            pending_offsets <= request_offsets;
            pending_offset_bank <= request_offset_bank;
            syn_engaged <= 1'b1;
            commit_state <= WAITING;
          end
        WAITING:
          // ctrl was reset before the landing, so the request is dropped
          if (!request_seen) begin
            syn_engaged <= 1'b0;
            commit_state <= IDLE;
          end else if ((last_tone && lands) || discards) begin
            commit_state <= LANDING;
          end
        // landed rises one clock after the result bus has been loaded. A
        // request without a host table is done at once, so that ctrl can send
        // the next one within the landing superframe. Its target bank is still
        // read until that superframe ends, which is why ctrl must not rewrite
        // it before a later request has landed. A host request is done on the
        // clock that samples the last host-table read of the landing
        // superframe, which ctrl sees two ctrl clocks later at the earliest.
        LANDING:
          if (result_settled) begin
            syn_landed <= 1'b1;
            if (!pending_host || last_tone) begin
              syn_done <= 1'b1;
              commit_state <= DONE;
            end
          end
        DONE:
          if (!request_seen) begin
            syn_engaged <= 1'b0;
            syn_landed <= 1'b0;
            syn_done <= 1'b0;
            commit_state <= IDLE;
          end
      endcase
    end
  end

endmodule
