// Unit testbench of the tone path, checked beat by beat against the model's tone.txt.
// Run it from the repository root, because the tone ROMs are read by relative path.
`timescale 1ns / 1ps

module tone_path_tb #(
  parameter int P = 2
);
  import comb_pkg::*;

  localparam int FIELDS = 11;
  localparam int RESET_CLOCKS = 20;
  localparam int READY_CLOCKS = 4000;
  localparam int DONE_CLOCKS = 2000;
  localparam int REPORT_LIMIT = 10;
  localparam int MISMATCH = 0, UNKNOWN = 1, STREAM = 2, COMMIT = 3;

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
  logic        commit_valid = 1'b0, commit_timed = 1'b0;
  logic [23:0] commit_frame = '0;
  logic        commit_ready, commit_active_bank, commit_done, commit_late;
  logic [31:0] commit_landed_frame;
  logic [7:0]  commit_generation;
  logic [31:0] frame_count;
  logic [P-1:0]       tone_valid, tone_first;
  logic [P-1:0][7:0]  bin_home, bin_other;
  logic [P-1:0]       other_valid;
  logic [P-1:0][17:0] u_home_re, u_home_im, v_home_re, v_home_im;
  logic [P-1:0][17:0] u_other_re, u_other_im, v_other_re, v_other_im;

  // Offset targets and the status stream are checked by tone_offsets_tb
  logic               target_write = 1'b0, target_updated = 1'b0;
  logic [1:0]         target_bank = '0, commit_offset_bank = '0;
  logic [6:0]         target_tone = '0;
  logic [28:0]        target_value = '0;
  logic               commit_host = 1'b1, commit_offsets = 1'b0;
  logic               commit_landed;
  logic               status_valid;
  logic [6:0]         status_tone;
  logic [31:0]        status_frame;
  logic [P-1:0][1:0]  status_fade;
  logic [P-1:0]       status_switched, status_fade_in_end, status_landed;
  logic [P-1:0][31:0] status_freq;

  tone_path #(.P(P)) dut (.*);

  // Options and vectors
  string case_name, capture_path;
  string run_path[2];
  int runs = 1;
  int reset_frame = -1;
  int late_commit = -1, late_target = -1;
  int ctrl_reset_commit = -1;
  int capture_file = 0;

  int run_frames[2];
  int run_base[2];
  int expected[$];

  int commit_count[2];
  int commit_base[2];
  int commit_frames[$];
  // Icarus has no queues of structs
  logic [TONE_ENTRY_WIDTH-1:0] commit_entries[$];

  // Verdict counters
  int errors = 0;
  int reports[4] = '{0, 0, 0, 0};
  int beats_checked = 0, frames_checked = 0, frames_wanted = 0;
  int mismatches = 0, unknowns = 0, stream_errors = 0, commit_errors = 0;
  int commits_checked = 0, commits_wanted = 0;
  bit finished = 1'b0;

  // Each kind of error prints its first few
  function automatic void report(int kind, string text);
    errors++;
    if (reports[kind] < REPORT_LIMIT) $display("%s", text);
    reports[kind]++;
  endfunction

  function automatic void stop_on_input(string path, int line_number, string reason);
    $display("FAIL tone_path P=%0d %s: %s line %0d: %s", P, case_name, path, line_number, reason);
    $fatal(1);
  endfunction

  function automatic bit starts_with(string text, string prefix);
    return text.len() >= prefix.len() && text.substr(0, prefix.len() - 1) == prefix;
  endfunction

  function automatic int columns(string line);
    int count = 0;
    bit in_word = 1'b0;
    for (int i = 0; i < line.len(); i++) begin
      bit space = line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r";
      if (!space && !in_word) count++;
      in_word = !space;
    end
    return count;
  endfunction

  task automatic load_tone(input int run);
    string path, line;
    int fd, count, row, f, t;
    int value[FIELDS];
    path = {run_path[run], "/tone.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) stop_on_input(path, 0, "cannot open");
    count = $fgets(line, fd);
    if (count == 0 || !starts_with(line, "# f t home other other_valid home_u_re"))
      stop_on_input(path, 1, "not a tone.txt header");
    run_base[run] = expected.size() / FIELDS;
    row = 0;
    while ($fgets(line, fd)) begin
      count = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d", f, t, value[0], value[1],
                      value[2], value[3], value[4], value[5], value[6], value[7], value[8], value[9],
                      value[10]);
      if (count != 2 + FIELDS || columns(line) != 2 + FIELDS)
        stop_on_input(path, row + 2, $sformatf("%0d columns, %0d wanted", columns(line), 2 + FIELDS));
      if (f != row / TONES || t != row % TONES)
        stop_on_input(path, row + 2, $sformatf("frame %0d tone %0d out of order", f, t));
      for (int k = 0; k < FIELDS; k++) expected.push_back(value[k]);
      row++;
    end
    $fclose(fd);
    if (row == 0 || row % TONES != 0) stop_on_input(path, row + 1, $sformatf("%0d rows, not whole frames", row));
    run_frames[run] = row / TONES;
  endtask

  task automatic load_table(input int run);
    string path, line;
    int fd, count, row, frame, t, enable, freq, phase, a, b, delta;
    tone_entry_t entry;
    path = {run_path[run], "/table.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) stop_on_input(path, 0, "cannot open");
    count = $fgets(line, fd);
    if (count == 0 || !starts_with(line, "# frame t en freq phase a b delta"))
      stop_on_input(path, 1, "not a table.txt header");
    commit_base[run] = commit_frames.size();
    row = 0;
    while ($fgets(line, fd)) begin
      count = $sscanf(line, "%d %d %d %d %d %d %d %d", frame, t, enable, freq, phase, a, b, delta);
      if (count != 8 || columns(line) != 8)
        stop_on_input(path, row + 2, $sformatf("%0d columns, 8 wanted", columns(line)));
      if (t != row % TONES) stop_on_input(path, row + 2, $sformatf("tone %0d out of order", t));
      if (enable < 0 || enable > 1 || a < 0 || a > 65535 || b < 0 || b > 65535 || delta < -32768 ||
          delta > 32767)
        stop_on_input(path, row + 2, "field out of range");
      if (t == 0) begin
        if (commit_frames.size() > commit_base[run] && frame <= commit_frames[commit_frames.size() - 1])
          stop_on_input(path, row + 2, "commit frames do not rise");
        commit_frames.push_back(frame);
      end else if (frame != commit_frames[commit_frames.size() - 1]) begin
        stop_on_input(path, row + 2, "frame changes inside a table");
      end
      entry.enable = enable[0];
      entry.freq = freq;
      entry.phase = phase;
      entry.amp_i = a[15:0];
      entry.amp_q = b[15:0];
      entry.delta = delta[15:0];
      commit_entries.push_back(entry);
      row++;
    end
    $fclose(fd);
    if (row % TONES != 0) stop_on_input(path, row + 1, $sformatf("%0d rows, not whole tables", row));
    commit_count[run] = row / TONES;
  endtask

  function automatic int commit_index(int run, int index);
    return commit_base[run] + index;
  endfunction

  // Output stream, engine e carries frame S+e
  int active_run = 0;
  int next_frame[P];
  int beat[P];
  bit streaming[P];
  bit syn_rst_last = 1'b0;
  bit synthesis_started = 1'b0;
  int seen_superframe = -1;
  int reset_point = 0;

  function automatic int expected_field(int run, int frame, int tone, int k);
    return expected[(run_base[run] + frame * TONES + tone) * FIELDS + k];
  endfunction

  // The other bin and its parts mean nothing while its valid flag is low
  function automatic bit dont_care(int frame, int tone, int k);
    return (k == 1 || k >= 7) && expected_field(active_run, frame, tone, 2) == 0;
  endfunction

  function automatic string field_name(int k);
    case (k)
      0: return "home";
      1: return "other";
      2: return "other_valid";
      3: return "u_home_re";
      4: return "u_home_im";
      5: return "v_home_re";
      6: return "v_home_im";
      7: return "u_other_re";
      8: return "u_other_im";
      9: return "v_other_re";
      default: return "v_other_im";
    endcase
  endfunction

  function automatic void check_beat(int e);
    int got[FIELDS];
    int want;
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
    // Frames cut by the reset end at a different beat at each P, so they stay out of the capture
    if (capture_file != 0 && !(runs > 1 && active_run == 0 && next_frame[e] >= reset_frame)) begin
      $fwrite(capture_file, "%0d %0d %0d", active_run, next_frame[e], beat[e]);
      for (int k = 0; k < FIELDS; k++)
        $fwrite(capture_file, " %0d", dont_care(next_frame[e], beat[e], k) ? 0 : got[k]);
      $fwrite(capture_file, "\n");
    end
    for (int k = 0; k < FIELDS; k++) begin
      want = expected_field(active_run, next_frame[e], beat[e], k);
      if (!dont_care(next_frame[e], beat[e], k) && got[k] != want) begin
        mismatches++;
        report(MISMATCH, $sformatf("mismatch run %0d frame %0d tone %0d engine %0d %s: expected %0d got %0d",
                                   active_run, next_frame[e], beat[e], e, field_name(k), want, got[k]));
      end
    end
  endfunction

  always @(posedge syn_clk) begin
    if (syn_rst) begin
      if (syn_rst_last && tone_valid !== '0) begin
        stream_errors++;
        report(STREAM, $sformatf("stream: tone_valid %b in the second or a later clock of the reset",
                                 tone_valid));
      end
      if (!syn_rst_last && synthesis_started) begin
        for (int e = 0; e < P; e++)
          if (next_frame[e] < reset_frame) begin
            stream_errors++;
            report(STREAM, $sformatf("stream: engine %0d reached only frame %0d before the reset at frame %0d",
                                     e, next_frame[e], reset_frame));
          end
        active_run++;
        seen_superframe = -1;
      end
      for (int e = 0; e < P; e++) begin
        next_frame[e] = e;
        beat[e] = 0;
        streaming[e] = 1'b0;
      end
    end else begin
      synthesis_started = 1'b1;
      for (int e = 0; e < P; e++) begin
        if (tone_valid[e] === 1'b1) begin
          // A reduction XOR finds the X, because Icarus gets $isunknown of a concatenation wrong
          if ((^{tone_first[e], bin_home[e], bin_other[e], other_valid[e], u_home_re[e], u_home_im[e],
                 v_home_re[e], v_home_im[e], u_other_re[e], u_other_im[e], v_other_re[e],
                 v_other_im[e]}) === 1'bx) begin
            unknowns++;
            report(UNKNOWN, {$sformatf("unknown: engine %0d frame %0d tone %0d: first %b home %h other %h/%b", e,
                                       next_frame[e], beat[e], tone_first[e], bin_home[e], bin_other[e],
                                       other_valid[e]),
                             $sformatf(" u %h %h v %h %h, other u %h %h v %h %h", u_home_re[e], u_home_im[e],
                                       v_home_re[e], v_home_im[e], u_other_re[e], u_other_im[e], v_other_re[e],
                                       v_other_im[e])});
          end
          if (tone_first[e] !== (beat[e] == 0)) begin
            stream_errors++;
            report(STREAM, $sformatf("stream: engine %0d frame %0d tone %0d has tone_first %b", e,
                                     next_frame[e], beat[e], tone_first[e]));
          end
          if (e == 0 && beat[e] == 0) seen_superframe = next_frame[0];
          if (active_run == 0 && e == 0 && next_frame[0] == reset_frame && beat[0] == TONES / 2) reset_point = 1;
          if (next_frame[e] < run_frames[active_run]) begin
            check_beat(e);
            beats_checked++;
            if (beat[e] == TONES - 1) frames_checked++;
          end
          streaming[e] = 1'b1;
          beat[e]++;
          if (beat[e] == TONES) begin
            beat[e] = 0;
            next_frame[e] += P;
          end
        end else if (tone_valid[e] !== 1'b0) begin
          unknowns++;
          report(UNKNOWN, $sformatf("unknown: tone_valid[%0d] is %b", e, tone_valid[e]));
        end else if (streaming[e]) begin
          stream_errors++;
          report(STREAM, $sformatf("stream: engine %0d has a gap before frame %0d tone %0d", e, next_frame[e],
                                   beat[e]));
          streaming[e] = 1'b0;
        end
      end
    end
    syn_rst_last = syn_rst;
  end

  // Inputs change 1 ns after the clock edge, to keep the bench out of races with the clocked logic
  task automatic ctrl_tick();
    @(posedge ctrl_clk);
    #1;
  endtask

  task automatic syn_tick();
    @(posedge syn_clk);
    #1;
  endtask

  // Synthesis resets. The one in mid-traffic is held until the commit of the next run has been requested.
  bit reset_commit_sent = 1'b0;
  bit syn_reset_seen = 1'b0;

  initial begin
    repeat (2 * RESET_CLOCKS) syn_tick();
    syn_rst = 1'b0;
    if (runs > 1) begin
      wait (reset_point == 1);
      #1;
      syn_rst = 1'b1;
      $display("reset: synthesis domain at frame %0d tone %0d of engine 0", reset_frame, TONES / 2);
      syn_reset_seen = 1'b1;
      repeat (RESET_CLOCKS) syn_tick();
      for (int clock = 0; clock < 2 * READY_CLOCKS && !reset_commit_sent; clock++) syn_tick();
      repeat (4) syn_tick();
      syn_rst = 1'b0;
    end
  end

  // Host side
  tone_entry_t known[2][TONES];
  bit known_valid[2][TONES];
  bit ctrl_reset_seen = 1'b0;

  task automatic write_entry(input bit bank, input int tone, input tone_entry_t entry);
    table_write = 1'b1;
    table_bank = bank;
    table_tone = tone[6:0];
    table_entry = entry;
    ctrl_tick();
    table_write = 1'b0;
    known[bank][tone] = entry;
    known_valid[bank][tone] = 1'b1;
  endtask

  task automatic write_table(input int index, input bit bank, input bit everything);
    for (int tone = 0; tone < TONES; tone++)
      if (everything || !known_valid[bank][tone] || known[bank][tone] != commit_entries[index * TONES + tone])
        write_entry(bank, tone, commit_entries[index * TONES + tone]);
  endtask

  task automatic wait_ready(input string what);
    int clock;
    for (clock = 0; clock < READY_CLOCKS && commit_ready !== 1'b1; clock++) ctrl_tick();
    if (commit_ready !== 1'b1) begin
      commit_errors++;
      report(COMMIT, $sformatf("commit: commit_ready stayed low for %0d control clocks before %s", READY_CLOCKS,
                               what));
    end
  endtask

  // The control reset comes after half the table, and the whole table is written again from the first clock
  // after it, because the other half may be lost with the domain.
  task automatic control_reset(input int index, input bit bank);
    bit bank_before;
    bank_before = commit_active_bank;
    for (int tone = 0; tone < TONES / 2; tone++) write_entry(bank, tone, commit_entries[index * TONES + tone]);
    ctrl_rst = 1'b1;
    ctrl_reset_seen = 1'b1;
    $display("reset: control domain with bank %b active and table %0d half written", bank_before, index);
    repeat (RESET_CLOCKS) ctrl_tick();
    ctrl_rst = 1'b0;
    for (int tone = 0; tone < TONES; tone++) known_valid[bank][tone] = 1'b0;
    write_table(index, bank, 1'b1);
    if (commit_active_bank !== bank_before) begin
      commit_errors++;
      report(COMMIT, $sformatf("commit: commit_active_bank is %b after the control reset, bank %b is active",
                               commit_active_bank, bank_before));
    end
  endtask

  task automatic issue_commit(input int run, input int number);
    int index, frame, target;
    bit bank, late, during_reset, generation_known;
    logic [7:0] generation_before;
    int clock;
    index = commit_index(run, number);
    frame = commit_frames[index];
    late = run == 0 && number == late_commit;
    during_reset = run > 0 && number == 1;

    if (during_reset) begin
      wait (syn_rst == 1'b1);
      ctrl_tick();
    end
    wait_ready($sformatf("the commit at frame %0d", frame));
    bank = !commit_active_bank;
    if (run == 0 && number == ctrl_reset_commit) control_reset(index, bank);
    else write_table(index, bank, 1'b0);

    if (late) begin
      target = late_target;
      wait (seen_superframe >= target / P * P);
      ctrl_tick();
    end else begin
      target = frame;
      if (seen_superframe >= target / P * P) begin
        $display("FAIL tone_path P=%0d %s: the bench requested the commit at frame %0d during superframe %0d",
                 P, case_name, frame, seen_superframe);
        $fatal(1);
      end
    end
    if (during_reset && syn_rst !== 1'b1) begin
      commit_errors++;
      report(COMMIT, $sformatf("commit: the synthesis reset ended before the commit at frame %0d was requested",
                               frame));
    end

    wait_ready($sformatf("the request for frame %0d", frame));
    generation_known = !ctrl_reset_seen && !during_reset;
    generation_before = commit_generation;
    commit_valid = 1'b1;
    commit_timed = 1'b1;
    commit_frame = target[23:0];
    ctrl_tick();
    commit_valid = 1'b0;
    reset_commit_sent = during_reset;
    if (during_reset) $display("reset: commit for frame %0d requested during the synthesis reset", frame);

    // Count only from the landing superframe on, because a timed commit can be requested long before it
    clock = 0;
    while (commit_done !== 1'b1 && clock < DONE_CLOCKS) begin
      ctrl_tick();
      if (active_run == run && seen_superframe >= frame / P * P) clock++;
    end
    if (commit_done !== 1'b1) begin
      commit_errors++;
      report(COMMIT, $sformatf("commit: no commit_done within %0d control clocks of the superframe of frame %0d",
                               DONE_CLOCKS, frame));
      return;
    end
    if (commit_landed_frame !== frame || commit_late !== late || commit_active_bank !== bank ||
        (generation_known && commit_generation !== generation_before + 8'd1) || frame_count < frame / P * P) begin
      commit_errors++;
      report(COMMIT, {$sformatf("commit: run %0d commit %0d expected frame %0d late %0d bank %0d,", run, number,
                                frame, late, bank),
                      $sformatf(" got frame %0d late %b bank %b generation %0d after %0d frame_count %0d",
                                commit_landed_frame, commit_late, commit_active_bank, commit_generation,
                                generation_before, frame_count)});
    end
    commits_checked++;
    if (capture_file != 0)
      $fwrite(capture_file, "commit %0d %0d %0d %0d\n", run, number, commit_landed_frame, commit_late);
    ctrl_reset_seen = 1'b0;
    ctrl_tick();
  endtask

  // The run after a synthesis reset restarts from the table that was active, which its first commit at frame 0
  // stands for.
  task automatic check_restart_table(input int run);
    int first, last;
    first = commit_index(run, 0);
    last = commit_index(run - 1, commit_count[run - 1] - 1);
    if (commit_count[run] == 0 || commit_frames[first] != 0 || commit_count[run - 1] == 0)
      stop_on_input({run_path[run], "/table.txt"}, 0, "the run after a reset must start with a commit at frame 0");
    if (commit_frames[last] >= reset_frame)
      stop_on_input({run_path[run - 1], "/table.txt"}, 0, "the last commit does not land before the reset");
    for (int tone = 0; tone < TONES; tone++)
      if (commit_entries[first * TONES + tone] != commit_entries[last * TONES + tone])
        stop_on_input({run_path[run], "/table.txt"}, tone + 2, "differs from the table active at the reset");
  endtask

  // Frame counter view: it may only fall across a synthesis or control reset
  logic [31:0] frame_count_last = '0;
  bit frame_count_reset = 1'b1;
  always @(posedge ctrl_clk) begin
    if (ctrl_rst || syn_rst) begin
      frame_count_reset <= 1'b1;
    end else begin
      if ((^{commit_ready, commit_active_bank, commit_done, commit_late, commit_landed_frame, commit_generation,
             frame_count}) === 1'bx) begin
        unknowns++;
        report(UNKNOWN, $sformatf("unknown: ready %b bank %b done %b late %b landed %h generation %h frame_count %h",
                                  commit_ready, commit_active_bank, commit_done, commit_late, commit_landed_frame,
                                  commit_generation, frame_count));
      end else if (!frame_count_reset && frame_count < frame_count_last) begin
        stream_errors++;
        report(STREAM, $sformatf("stream: frame_count fell from %0d to %0d", frame_count_last, frame_count));
      end
      frame_count_last <= frame_count;
      frame_count_reset <= 1'b0;
    end
  end

  // Time-out, from the number of frames with generous margin
  initial begin
    #1;
    wait (run_frames[0] > 0);
    #((run_frames[0] + run_frames[1] + 200) * 1024.0 + 200000.0);
    if (!finished) begin
      $display("FAIL tone_path P=%0d %s: time-out, %0d of %0d frames and %0d of %0d commits checked", P, case_name,
               frames_checked, frames_wanted, commits_checked, commits_wanted);
      $fatal(1);
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL tone_path P=%0d: no +vectors=DIR", P);
      $fatal(1);
    end
    run_path[0] = path;
    if (!$value$plusargs("case=%s", case_name)) case_name = path;
    if ($value$plusargs("after=%s", path)) begin
      run_path[1] = path;
      runs = 2;
    end
    void'($value$plusargs("reset_frame=%d", reset_frame));
    void'($value$plusargs("late_commit=%d", late_commit));
    void'($value$plusargs("late_target=%d", late_target));
    void'($value$plusargs("ctrl_reset_commit=%d", ctrl_reset_commit));
    if (runs > 1 && reset_frame < 0) begin
      $display("FAIL tone_path P=%0d %s: +after needs +reset_frame", P, case_name);
      $fatal(1);
    end
    if ($value$plusargs("capture=%s", capture_path)) begin
      capture_file = $fopen(capture_path, "w");
      if (capture_file == 0) begin
        $display("FAIL tone_path P=%0d %s: cannot write %s", P, case_name, capture_path);
        $fatal(1);
      end
    end

    for (int run = 0; run < runs; run++) begin
      load_tone(run);
      load_table(run);
      if (run > 0) check_restart_table(run);
      if (run == 0 && runs > 1 && run_frames[0] < reset_frame + P)
        stop_on_input({run_path[0], "/tone.txt"}, 0, "ends before the reset frame");
    end
    frames_wanted = runs > 1 ? reset_frame + run_frames[1] : run_frames[0];
    commits_wanted = commit_count[0] + (runs > 1 ? commit_count[1] - 1 : 0);

    repeat (RESET_CLOCKS) ctrl_tick();
    ctrl_rst = 1'b0;

    for (int run = 0; run < runs; run++) begin
      if (run > 0) wait (syn_reset_seen);
      for (int number = run > 0 ? 1 : 0; number < commit_count[run]; number++) issue_commit(run, number);
    end

    wait (active_run == runs - 1);
    for (int e = 0; e < P; e++) wait (next_frame[e] >= run_frames[runs - 1]);
    finished = 1'b1;
    if (capture_file != 0) $fclose(capture_file);

    if (errors == 0 && frames_checked == frames_wanted && commits_checked == commits_wanted) begin
      $display("PASS tone_path P=%0d %s: %0d beats, %0d frames, %0d commits", P, case_name, beats_checked,
               frames_checked, commits_checked);
      $finish;
    end else begin
      $display("%s%s", $sformatf("FAIL tone_path P=%0d %s: %0d mismatches, %0d unknowns, %0d stream and", P,
                                 case_name, mismatches, unknowns, stream_errors),
               $sformatf(" %0d commit errors, %0d of %0d frames and %0d of %0d commits checked", commit_errors,
                         frames_checked, frames_wanted, commits_checked, commits_wanted));
      $fatal(1);
    end
  end

endmodule
