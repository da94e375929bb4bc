// Tone path with offset-target commits: beats and status stream against offset_frames.py
`timescale 1ns / 1ps

module tone_offsets_tb #(
  parameter int P = 2
);
  import comb_pkg::*;

  localparam int FIELDS = 11;
  localparam int STATUS_FIELDS = 5;
  localparam int RESET_CLOCKS = 20;
  localparam int READY_CLOCKS = 4000;
  localparam int READY_AFTER_LANDING = 40;
  localparam int TARGET_BANKS = 4;
  localparam int REPORT_LIMIT = 10;

  // Clocks and resets
  logic ctrl_clk = 1'b0, syn_clk = 1'b0;
  logic ctrl_rst = 1'b1, syn_rst = 1'b1;

  initial begin
    #1.7;
    forever #8 ctrl_clk = ~ctrl_clk;
  end

  initial forever #(2.0 * P) syn_clk = ~syn_clk;

  // Device under test
  logic        table_write = 1'b0, table_bank = 1'b0;
  logic [6:0]  table_tone = '0;
  tone_entry_t table_entry = '0;
  logic        target_write = 1'b0;
  logic [1:0]  target_bank = '0;
  logic [6:0]  target_tone = '0;
  logic [28:0] target_value = '0;
  logic        target_updated = 1'b0;
  logic        commit_valid = 1'b0, commit_timed = 1'b0;
  logic [23:0] commit_frame = '0;
  logic        commit_host = 1'b0, commit_offsets = 1'b0;
  logic [1:0]  commit_offset_bank = '0;
  logic        commit_ready, commit_active_bank, commit_landed, commit_done, commit_late;
  logic [31:0] commit_landed_frame;
  logic [7:0]  commit_generation;
  logic [31:0] frame_count;
  logic [P-1:0]       tone_valid, tone_first;
  logic [P-1:0][7:0]  bin_home, bin_other;
  logic [P-1:0]       other_valid;
  logic [P-1:0][17:0] u_home_re, u_home_im, v_home_re, v_home_im;
  logic [P-1:0][17:0] u_other_re, u_other_im, v_other_re, v_other_im;
  logic               status_valid;
  logic [6:0]         status_tone;
  logic [31:0]        status_frame;
  logic [P-1:0][1:0]  status_fade;
  logic [P-1:0]       status_switched, status_fade_in_end, status_landed;
  logic [P-1:0][31:0] status_freq;

  tone_path #(.P(P)) dut (.*);

  // Verdict counters
  int errors = 0, reports = 0;
  int beats_checked = 0, status_checked = 0, requests_checked = 0;
  int frames = 0;

  function automatic void report(string text);
    errors++;
    if (reports < REPORT_LIMIT) $display("%s", text);
    reports++;
  endfunction

  function automatic void stop_on_input(string path, int line_number, string reason);
    $display("FAIL tone_offsets P=%0d: %s line %0d: %s", P, path, line_number, reason);
    $fatal(1);
  endfunction

  // Vectors
  int expected[$];
  int status_expected[$];
  int request_frame[$], request_host[$], request_offsets[$];
  logic [TONE_ENTRY_WIDTH-1:0] request_entries[$];
  int request_targets[$], request_updated[$];

  task automatic load_rows(input string path, input int width, output int rows);
    string line;
    int fd, count, f, t;
    int value[FIELDS];
    fd = $fopen(path, "r");
    if (fd == 0) stop_on_input(path, 0, "cannot open");
    void'($fgets(line, fd));
    rows = 0;
    while ($fgets(line, fd)) begin
      if (width == FIELDS)
        count = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d", f, t, value[0], value[1], value[2], value[3],
                        value[4], value[5], value[6], value[7], value[8], value[9], value[10]);
      else
        count = $sscanf(line, "%d %d %d %d %d %d %d", f, t, value[0], value[1], value[2], value[3], value[4]);
      if (count != 2 + width) stop_on_input(path, rows + 2, $sformatf("%0d fields", count));
      if (f != rows / TONES || t != rows % TONES) stop_on_input(path, rows + 2, "out of order");
      for (int k = 0; k < width; k++)
        if (width == FIELDS) expected.push_back(value[k]);
        else status_expected.push_back(value[k]);
      rows++;
    end
    $fclose(fd);
  endtask

  task automatic load_requests(input string path);
    string line, word;
    int fd, count, frame, host, offsets, enable, freq, phase, a, b, delta, target, updated, row;
    tone_entry_t entry;
    fd = $fopen(path, "r");
    if (fd == 0) stop_on_input(path, 0, "cannot open");
    void'($fgets(line, fd));
    row = 1;
    while ($fgets(line, fd)) begin
      row++;
      count = $sscanf(line, "%s %d %d %d", word, frame, host, offsets);
      if (count != 4 || word != "request") stop_on_input(path, row, "not a request line");
      request_frame.push_back(frame);
      request_host.push_back(host);
      request_offsets.push_back(offsets);
      for (int t = 0; t < TONES && host != 0; t++) begin
        void'($fgets(line, fd));
        row++;
        if ($sscanf(line, "%d %d %d %d %d %d", enable, freq, phase, a, b, delta) != 6)
          stop_on_input(path, row, "not a host entry");
        entry.enable = enable[0];
        entry.freq = freq;
        entry.phase = phase;
        entry.amp_i = a[15:0];
        entry.amp_q = b[15:0];
        entry.delta = delta[15:0];
        request_entries.push_back(entry);
      end
      for (int t = 0; t < TONES && offsets != 0; t++) begin
        void'($fgets(line, fd));
        row++;
        if ($sscanf(line, "%d %d", target, updated) != 2) stop_on_input(path, row, "not a target");
        request_targets.push_back(target);
        request_updated.push_back(updated);
      end
    end
    $fclose(fd);
  endtask

  function automatic int tone_field(int frame, int tone, int k);
    return expected[(frame * TONES + tone) * FIELDS + k];
  endfunction

  function automatic int status_field(int frame, int tone, int k);
    return status_expected[(frame * TONES + tone) * STATUS_FIELDS + k];
  endfunction

  // Beats, engine e carrying frame S+e
  int next_frame[P];
  int beat[P];
  int seen_superframe = -1;
  longint superframe_seen_clock[0:1023];
  longint ctrl_clock = 0;

  always @(posedge ctrl_clk) ctrl_clock++;

  initial begin
    for (int e = 0; e < P; e++) begin
      next_frame[e] = e;
      beat[e] = 0;
    end
    for (int frame = 0; frame < 1024; frame++) superframe_seen_clock[frame] = -1;
  end

  function automatic void check_beat(int e);
    int got[FIELDS];
    got[0] = bin_home[e];
    got[1] = bin_other[e];
    got[2] = other_valid[e];
    got[3] = $signed(u_home_re[e]);
    got[4] = $signed(u_home_im[e]);
    got[5] = $signed(v_home_re[e]);
    got[6] = $signed(v_home_im[e]);
    got[7] = $signed(u_other_re[e]);
    got[8] = $signed(u_other_im[e]);
    got[9] = $signed(v_other_re[e]);
    got[10] = $signed(v_other_im[e]);
    for (int k = 0; k < FIELDS; k++)
      if (!((k == 1 || k >= 7) && tone_field(next_frame[e], beat[e], 2) == 0) &&
          got[k] != tone_field(next_frame[e], beat[e], k))
        report($sformatf("mismatch frame %0d tone %0d field %0d: expected %0d got %0d", next_frame[e], beat[e], k,
                         tone_field(next_frame[e], beat[e], k), got[k]));
    beats_checked++;
  endfunction

  always @(posedge syn_clk) begin
    if (!syn_rst)
      for (int e = 0; e < P; e++)
        if (tone_valid[e] === 1'b1) begin
          if (tone_first[e] !== (beat[e] == 0))
            report($sformatf("stream: engine %0d frame %0d tone %0d has tone_first %b", e, next_frame[e], beat[e],
                             tone_first[e]));
          if (e == 0 && beat[0] == 0) begin
            seen_superframe = next_frame[0];
            superframe_seen_clock[next_frame[0]] = ctrl_clock;
          end
          if (next_frame[e] < frames) check_beat(e);
          beat[e]++;
          if (beat[e] == TONES) begin
            beat[e] = 0;
            next_frame[e] += P;
          end
        end else if (tone_valid[e] !== 1'b0) begin
          report($sformatf("unknown: tone_valid[%0d] is %b", e, tone_valid[e]));
        end
  end

  // Status stream: one tone per clock in order, frame S counting up by P
  int status_tone_next = 0;
  int status_superframe = 0;

  always @(posedge syn_clk) begin
    if (!syn_rst && status_valid === 1'b1) begin
      if (status_tone !== status_tone_next[6:0] || status_frame !== status_superframe)
        report($sformatf("status: tone %0d frame %0d, expected tone %0d frame %0d", status_tone, status_frame,
                         status_tone_next, status_superframe));
      else if (status_superframe + P <= frames)
        for (int e = 0; e < P; e++) begin
          int frame, got[STATUS_FIELDS];
          frame = status_superframe + e;
          got[0] = status_fade[e];
          got[1] = status_switched[e];
          got[2] = status_fade_in_end[e];
          got[3] = status_landed[e];
          got[4] = $signed(status_freq[e]);
          if ((^{status_fade[e], status_switched[e], status_fade_in_end[e], status_landed[e], status_freq[e]})
              === 1'bx)
            report($sformatf("unknown: status of frame %0d tone %0d", frame, status_tone_next));
          else
            for (int k = 0; k < STATUS_FIELDS; k++)
              if (got[k] != status_field(frame, status_tone_next, k))
                report($sformatf("status mismatch frame %0d tone %0d field %0d: expected %0d got %0d", frame,
                                 status_tone_next, k, status_field(frame, status_tone_next, k), got[k]));
          status_checked++;
        end
      status_tone_next = (status_tone_next + 1) % TONES;
      if (status_tone_next == 0) status_superframe += P;
    end else if (!syn_rst && status_valid !== 1'b0) begin
      report($sformatf("unknown: status_valid is %b", status_valid));
    end
  end

  task automatic ctrl_tick();
    @(posedge ctrl_clk);
    #1;
  endtask

  // Target banks. Event j takes bank j mod 4, which is written again only after event j - 3 has landed.
  int offset_events_landed = 0;
  int targets_written = 0;
  int offset_event_count = 0;
  int target_base[$];

  initial begin : target_writer
    wait (!ctrl_rst);
    wait (offset_event_count > 0);
    for (int event_number = 0; event_number < offset_event_count; event_number++) begin
      wait (offset_events_landed >= event_number - 2);
      for (int tone = 0; tone < TONES; tone++) begin
        target_write = 1'b1;
        target_bank = 2'(event_number % TARGET_BANKS);
        target_tone = tone[6:0];
        target_value = 29'(request_targets[target_base[event_number] + tone]);
        target_updated = request_updated[target_base[event_number] + tone] != 0;
        ctrl_tick();
      end
      target_write = 1'b0;
      targets_written = event_number + 1;
      ctrl_tick();
    end
  end

  // Only the entries that differ from what the bank holds are written
  logic [TONE_ENTRY_WIDTH-1:0] bank_holds[2][TONES];
  bit bank_known[2][TONES];

  task automatic write_host(input int entry_base, input bit bank);
    for (int tone = 0; tone < TONES; tone++)
      if (!bank_known[bank][tone] || bank_holds[bank][tone] != request_entries[entry_base + tone]) begin
        table_write = 1'b1;
        table_bank = bank;
        table_tone = tone[6:0];
        table_entry = request_entries[entry_base + tone];
        bank_holds[bank][tone] = request_entries[entry_base + tone];
        bank_known[bank][tone] = 1'b1;
        ctrl_tick();
        table_write = 1'b0;
      end
  endtask

  task automatic wait_ready(input string what);
    int clock;
    for (clock = 0; clock < READY_CLOCKS && commit_ready !== 1'b1; clock++) ctrl_tick();
    if (commit_ready !== 1'b1) report($sformatf("commit: commit_ready stayed low before %s", what));
  endtask

  task automatic issue(input int number, input int entry_base, input int event_number);
    int frame, clock;
    bit host, offsets, bank;
    logic [7:0] generation_before;
    frame = request_frame[number];
    host = request_host[number] != 0;
    offsets = request_offsets[number] != 0;

    wait_ready($sformatf("request %0d", number));
    bank = !commit_active_bank;
    if (host) write_host(entry_base, bank);
    if (offsets) wait (targets_written > event_number);
    wait_ready($sformatf("request %0d", number));
    if (seen_superframe >= frame / P * P) begin
      $display("FAIL tone_offsets P=%0d: the bench reached request %0d for frame %0d in superframe %0d", P, number,
               frame, seen_superframe);
      $fatal(1);
    end

    generation_before = commit_generation;
    commit_valid = 1'b1;
    commit_timed = 1'b1;
    commit_frame = frame[23:0];
    commit_host = host;
    commit_offsets = offsets;
    commit_offset_bank = 2'(event_number % TARGET_BANKS);
    ctrl_tick();
    commit_valid = 1'b0;

    // Landing
    for (clock = 0; commit_landed !== 1'b1 && clock < 64 * 1024; clock++) ctrl_tick();
    if (commit_landed !== 1'b1) begin
      report($sformatf("commit: request %0d for frame %0d never landed", number, frame));
      return;
    end
    if (commit_landed_frame !== frame || commit_late !== 1'b0)
      report($sformatf("commit: request %0d expected frame %0d, landed at %0d late %b", number, frame,
                       commit_landed_frame, commit_late));
    if (offsets) offset_events_landed++;

    // An offsets-only request must be ready again within 40 ctrl clocks of its landing superframe
    if (host) begin
      for (clock = 0; commit_done !== 1'b1 && clock < READY_CLOCKS; clock++) ctrl_tick();
      if (commit_done !== 1'b1 || commit_generation !== generation_before + 8'd1 || commit_active_bank !== bank)
        report($sformatf("commit: host request %0d done %b generation %0d after %0d bank %b", number, commit_done,
                         commit_generation, generation_before, commit_active_bank));
    end else begin
      wait (superframe_seen_clock[frame / P * P] >= 0);
      for (clock = 0; commit_ready !== 1'b1 && clock < READY_CLOCKS; clock++) ctrl_tick();
      if (ctrl_clock - superframe_seen_clock[frame / P * P] > READY_AFTER_LANDING)
        report($sformatf("commit: offsets request %0d ready %0d ctrl clocks after its landing superframe left",
                         number, ctrl_clock - superframe_seen_clock[frame / P * P]));
    end
    requests_checked++;
  endtask

  initial begin
    string path;
    int rows, status_rows, entry_base, event_number;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL tone_offsets P=%0d: no +vectors=DIR", P);
      $fatal(1);
    end
    load_rows({path, "/tone.txt"}, FIELDS, rows);
    load_rows({path, "/status.txt"}, STATUS_FIELDS, status_rows);
    load_requests({path, "/requests.txt"});
    if (rows == 0 || rows != status_rows || rows % TONES != 0) stop_on_input(path, 0, "tone and status rows differ");
    frames = rows / TONES / P * P;
    entry_base = 0;
    for (int number = 0; number < request_frame.size(); number++)
      if (request_offsets[number] != 0) begin
        target_base.push_back(TONES * offset_event_count);
        offset_event_count++;
      end

    repeat (RESET_CLOCKS) ctrl_tick();
    ctrl_rst = 1'b0;
    syn_rst = 1'b0;

    event_number = 0;
    for (int number = 0; number < request_frame.size(); number++) begin
      issue(number, entry_base, event_number);
      if (request_host[number] != 0) entry_base += TONES;
      if (request_offsets[number] != 0) event_number++;
    end

    for (int e = 0; e < P; e++) wait (next_frame[e] >= frames);
    ctrl_tick();
    if (errors == 0 && beats_checked == frames * TONES && status_checked == frames * TONES &&
        requests_checked == request_frame.size()) begin
      $display("PASS tone_offsets P=%0d: %0d beats, %0d status entries, %0d requests", P, beats_checked,
               status_checked, requests_checked);
      $finish;
    end else begin
      $display("FAIL tone_offsets P=%0d: %0d errors, %0d beats, %0d status entries and %0d of %0d requests checked",
               P, errors, beats_checked, status_checked, requests_checked, request_frame.size());
      $fatal(1);
    end
  end

  initial begin
    #5_000_000;
    $display("FAIL tone_offsets P=%0d: time-out with %0d beats and %0d requests checked", P, beats_checked,
             requests_checked);
    $fatal(1);
  end

endmodule
