// Shadow tone table and commit copier on ctrl_clk.
//
// The host's seven words per tone live in block RAM. A commit copies all 128
// tones into the host-table bank that is not active, forming a and b from A
// and gamma on one shared multiplier, with the loop settings of each tone on
// the same clock, and then asks the tone path to switch.
// The read port alternates between the copier (even clocks) and register
// reads (odd clocks), so register reads are served during a copy without
// slowing it down. With the sync enabled a COMMIT during a copy, or while the
// offered request still waits for its event, starts the copy again and
// withdraws the waiting request.
module tone_shadow (
  input  logic        ctrl_clk, ctrl_rst,

  input  logic        field_write,
  input  logic        field_read,
  input  logic [6:0]  field_tone,
  input  logic [2:0]  field_index,          // 0 freq, 1 phase, 2 amp, 3 iq, 4 control, 5 loop, 6 limit
  input  logic [31:0] field_write_data,
  output logic        field_read_done,
  output logic [31:0] field_read_data,

  input  logic        commit_request,
  input  logic        commit_request_timed,
  input  logic [23:0] commit_request_frame,
  input  logic        sync_enable,
  output logic        commit_busy,

  output logic        table_write, table_bank,
  output logic [6:0]  table_tone,
  output comb_pkg::tone_entry_t table_entry,
  output logic        commit_valid, commit_timed,
  output logic [23:0] commit_frame,
  output logic        commit_withdraw,
  input  logic        commit_ready, commit_active_bank, commit_done,

  // loop settings, copied with the table entry of the same tone
  output logic [15:0] loop_kp, loop_ki,
  output logic [26:0] loop_limit,
  output logic        loop_enable
);

  import comb_pkg::*;

  localparam logic [2:0] FIELD_FREQ = 3'd0;
  localparam logic [2:0] FIELD_PHASE = 3'd1;
  localparam logic [2:0] FIELD_AMP = 3'd2;
  localparam logic [2:0] FIELD_IQ = 3'd3;
  localparam logic [2:0] FIELD_CONTROL = 3'd4;
  localparam logic [2:0] FIELD_LOOP = 3'd5;
  localparam logic [2:0] FIELD_LIMIT = 3'd6;

  // table memories
  // A tone's words read as 0 until the tone is first written after a reset,
  // which saves clearing the memories. The first write zeroes the other six
  // words of its tone.
  logic [31:0] frequency_table [TONES];
  logic [31:0] phase_table [TONES];
  logic [15:0] amplitude_table [TONES];
  logic [31:0] correction_table [TONES];
  logic        enable_table [TONES];
  logic [31:0] loop_table [TONES];
  logic [26:0] limit_table [TONES];
  logic        loop_enable_table [TONES];
  logic [TONES-1:0] tone_written;

  logic        stage, store;
  logic [7:0]  stage_written;
  logic [6:0]  store_fields;
  logic [6:0]  stage_tone, store_tone;
  logic [2:0]  stage_index, store_index;
  logic [31:0] stage_data, store_data;

  always_ff @(posedge ctrl_clk) begin
    for (int group = 0; group < 8; group++)
      stage_written[group] <= tone_written[{3'(group), field_tone[3:0]}];
    stage_tone <= field_tone;
    stage_index <= field_index;
    stage_data <= field_write_data;

    store_fields <= 7'(1 << stage_index) | (stage_written[stage_tone[6:4]] ? 7'b0000000 : 7'b1111111);
    store_tone <= stage_tone;
    store_index <= stage_index;
    store_data <= stage_data;
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      stage <= 1'b0;
      store <= 1'b0;
      tone_written <= '0;
    end else begin
      stage <= field_write;
      store <= stage;
      if (store)
        tone_written[store_tone] <= 1'b1;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (store && store_fields[FIELD_FREQ])
      frequency_table[store_tone] <= store_index == FIELD_FREQ ? store_data : '0;
    if (store && store_fields[FIELD_PHASE])
      phase_table[store_tone] <= store_index == FIELD_PHASE ? store_data : '0;
    if (store && store_fields[FIELD_AMP])
      amplitude_table[store_tone] <= store_index == FIELD_AMP ? store_data[15:0] : '0;
    if (store && store_fields[FIELD_IQ])
      correction_table[store_tone] <= store_index == FIELD_IQ ? store_data : '0;
    if (store && store_fields[FIELD_CONTROL]) begin
      enable_table[store_tone] <= store_index == FIELD_CONTROL && store_data[0];
      loop_enable_table[store_tone] <= store_index == FIELD_CONTROL && store_data[1];
    end
    if (store && store_fields[FIELD_LOOP])
      loop_table[store_tone] <= store_index == FIELD_LOOP ? store_data : '0;
    if (store && store_fields[FIELD_LIMIT])
      limit_table[store_tone] <= store_index == FIELD_LIMIT ? store_data[26:0] : '0;
  end

  // shared read port
  logic        port_phase;
  logic        copy_issue;
  logic [6:0]  copy_tone;
  logic        register_pending;
  logic [6:0]  register_tone;
  logic [2:0]  register_field;
  logic [1:0]  register_valid;
  logic [6:0]  read_tone;

  logic [31:0] frequency_fetch, phase_fetch, correction_fetch, loop_fetch;
  logic [15:0] amplitude_fetch;
  logic [26:0] limit_fetch;
  logic        enable_fetch, loop_enable_fetch;
  logic [7:0]  written_fetch;
  logic [2:0]  group_fetch;
  logic [31:0] frequency_word, phase_word, correction_word, loop_word;
  logic [15:0] amplitude_word;
  logic [26:0] limit_word;
  logic        enable_word, loop_enable_word, written_word;

  wire register_issue = register_pending && port_phase;

  assign read_tone = port_phase ? register_tone : copy_tone;

  always_ff @(posedge ctrl_clk) begin
    frequency_fetch <= frequency_table[read_tone];
    phase_fetch <= phase_table[read_tone];
    amplitude_fetch <= amplitude_table[read_tone];
    correction_fetch <= correction_table[read_tone];
    enable_fetch <= enable_table[read_tone];
    loop_fetch <= loop_table[read_tone];
    limit_fetch <= limit_table[read_tone];
    loop_enable_fetch <= loop_enable_table[read_tone];
    for (int group = 0; group < 8; group++)
      written_fetch[group] <= tone_written[{3'(group), read_tone[3:0]}];
    group_fetch <= read_tone[6:4];

    frequency_word <= frequency_fetch;
    phase_word <= phase_fetch;
    amplitude_word <= amplitude_fetch;
    correction_word <= correction_fetch;
    enable_word <= enable_fetch;
    loop_word <= loop_fetch;
    limit_word <= limit_fetch;
    loop_enable_word <= loop_enable_fetch;
    written_word <= written_fetch[group_fetch];
  end

  // register reads
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      port_phase <= 1'b0;
      register_pending <= 1'b0;
      register_valid <= '0;
      field_read_done <= 1'b0;
    end else begin
      port_phase <= !port_phase;
      register_valid <= {register_valid[0], register_issue};
      if (field_read) begin
        register_pending <= 1'b1;
        register_tone <= field_tone;
        register_field <= field_index;
      end else if (register_issue)
        register_pending <= 1'b0;

      field_read_done <= register_valid[1];
      case (register_field)
        FIELD_FREQ:    field_read_data <= frequency_word;
        FIELD_PHASE:   field_read_data <= phase_word;
        FIELD_AMP:     field_read_data <= {16'd0, amplitude_word};
        FIELD_IQ:      field_read_data <= correction_word;
        FIELD_CONTROL: field_read_data <= {30'd0, loop_enable_word, enable_word};
        FIELD_LOOP:    field_read_data <= loop_word;
        FIELD_LIMIT:   field_read_data <= {5'd0, limit_word};
        default:       field_read_data <= '0;
      endcase
      if (!written_word)
        field_read_data <= '0;
    end
  end

  // copier pipeline, one tone every two clocks
  logic [6:1]  copy_valid;
  logic        copy_enable [2], copy_loop_enable [2];
  logic [31:0] copy_loop [2];
  logic [26:0] copy_limit [2];
  logic [31:0] copy_frequency [2], copy_phase [2];
  logic [15:0] copy_amplitude, copy_delta [2];
  logic signed [15:0] copy_gamma;
  logic signed [17:0] multiplier_left, multiplier_right;
  /* verilator lint_off UNUSEDSIGNAL */
  // Both factors are positive and the product is below 2^33, so only bits
  // 32 to 16 reach the rounding.
  logic signed [35:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] amplitude_i;

  // (product + 2^16) >> 17
  wire [15:0] product_rounded = 16'((product[32:16] + 17'd1) >> 1);

  always_ff @(posedge ctrl_clk) begin
    if (copy_valid[2]) begin
      copy_enable[0] <= written_word && enable_word;
      copy_frequency[0] <= written_word ? frequency_word : '0;
      copy_phase[0] <= written_word ? phase_word : '0;
      copy_amplitude <= written_word ? amplitude_word : '0;
      copy_delta[0] <= written_word ? correction_word[31:16] : '0;
      copy_gamma <= written_word ? correction_word[15:0] : '0;
      copy_loop_enable[0] <= written_word && loop_enable_word;
      copy_loop[0] <= written_word ? loop_word : '0;
      copy_limit[0] <= written_word ? limit_word : '0;
    end

    if (copy_valid[3]) begin
      multiplier_left <= {2'b00, copy_amplitude};
      multiplier_right <= 18'sd65536 + 18'(copy_gamma);
    end else if (copy_valid[4]) begin
      multiplier_left <= {2'b00, copy_amplitude};
      multiplier_right <= 18'sd65536 - 18'(copy_gamma);
    end

    if (copy_valid[4]) begin
      copy_enable[1] <= copy_enable[0];
      copy_frequency[1] <= copy_frequency[0];
      copy_phase[1] <= copy_phase[0];
      copy_delta[1] <= copy_delta[0];
      copy_loop_enable[1] <= copy_loop_enable[0];
      copy_loop[1] <= copy_loop[0];
      copy_limit[1] <= copy_limit[0];
    end

    product <= multiplier_left * multiplier_right;

    if (copy_valid[5])
      amplitude_i <= product_rounded;

    if (copy_valid[6]) begin
      table_entry.enable <= copy_enable[1];
      table_entry.freq <= copy_frequency[1];
      table_entry.phase <= copy_phase[1];
      table_entry.amp_i <= amplitude_i;
      table_entry.amp_q <= product_rounded;
      table_entry.delta <= copy_delta[1];
      loop_kp <= copy_loop[1][15:0];
      loop_ki <= copy_loop[1][31:16];
      loop_limit <= copy_limit[1];
      loop_enable <= copy_loop_enable[1];
    end
  end

  // commit sequencing
  typedef enum logic [2:0] {IDLE, COPY, ISSUE, WAIT_DONE, WITHDRAW} state_t;

  state_t      state;
  logic        copy_tone_done;
  logic        pending, pending_timed, active_timed;
  logic [23:0] pending_frame, active_frame;
  logic        restart, start_copy;

  // A restart from WAIT_DONE first withdraws the offered request and copies
  // only if commit_ready is still high a clock later. An event that took the
  // request in between has dropped commit_ready, and the new request then
  // waits for that landing, so a copy never writes a bank that is landing.
  assign restart = commit_request && sync_enable && commit_ready
                   && (state == COPY || state == ISSUE || state == WAIT_DONE);
  assign start_copy = (state == IDLE && pending && commit_ready)
                      || (restart && state != WAIT_DONE)
                      || (state == WITHDRAW && commit_ready);
  assign copy_issue = state == COPY && !port_phase && !copy_tone_done;
  assign commit_busy = pending || state != IDLE;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      state <= IDLE;
      pending <= 1'b0;
      copy_valid <= '0;
      table_write <= 1'b0;
      table_bank <= 1'b0;
      table_tone <= '0;
      commit_valid <= 1'b0;
      commit_withdraw <= 1'b0;
      commit_timed <= 1'b0;
      commit_frame <= '0;
    end else begin
      copy_valid <= {copy_valid[5:1], copy_issue};
      table_write <= copy_valid[6];
      commit_valid <= 1'b0;
      commit_withdraw <= 1'b0;

      if (copy_issue) begin
        copy_tone <= copy_tone + 1'b1;
        if (copy_tone == 7'd127)
          copy_tone_done <= 1'b1;
      end
      if (table_write)
        table_tone <= table_tone + 1'b1;

      // a request while busy replaces the one that waits
      if (commit_request) begin
        pending <= 1'b1;
        pending_timed <= commit_request_timed;
        pending_frame <= commit_request_frame;
      end

      case (state)
        IDLE: ;

        COPY:
          if (table_write && table_tone == 7'd127)
            state <= ISSUE;

        ISSUE:
          if (commit_ready) begin
            commit_valid <= 1'b1;
            commit_timed <= active_timed;
            commit_frame <= active_frame;
            state <= WAIT_DONE;
          end

        WAIT_DONE:
          if (restart) begin
            commit_withdraw <= 1'b1;
            active_timed <= commit_request_timed;
            active_frame <= commit_request_frame;
            pending <= 1'b0;
            state <= WITHDRAW;
          end else if (commit_done) begin
            state <= IDLE;
          end

        default:
          // the request was taken by an event after all
          if (!commit_ready) begin
            pending <= 1'b1;
            pending_timed <= commit_request ? commit_request_timed : active_timed;
            pending_frame <= commit_request ? commit_request_frame : active_frame;
            state <= WAIT_DONE;
          end
      endcase

      // Copy from tone 0 into the inactive bank, dropping any tone in flight
      if (start_copy) begin
        table_bank <= !commit_active_bank;
        if (commit_request) begin
          active_timed <= commit_request_timed;
          active_frame <= commit_request_frame;
        end else if (state == IDLE) begin
          active_timed <= pending_timed;
          active_frame <= pending_frame;
        end
        pending <= 1'b0;
        copy_valid <= '0;
        table_write <= 1'b0;
        copy_tone <= '0;
        copy_tone_done <= 1'b0;
        table_tone <= '0;
        commit_valid <= 1'b0;
        state <= COPY;
      end
    end
  end

endmodule
