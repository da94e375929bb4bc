// Polyphase filter against the model's ifft.txt and filter.txt, engines in lockstep and frames back to back.
// +cases=LIST holds one "name directory order gap abort" per line; run from the repository root for the ROM.
`timescale 1ns / 1ps

module polyphase_filter_tb #(parameter int P = 2);

  localparam int BEATS = 128;
  localparam int POINTS = 256;
  localparam int LIVE_SAMPLE = 1408;
  localparam int RESET_CLOCKS = 16;
  localparam int DRAIN_CLOCKS = 4096;
  localparam int QUIET_CLOCKS = 600;
  localparam longint POINT_LIMIT = 1 << 17;
  localparam longint SAMPLE_LIMIT = 1 << 25;

  logic               clk = 1'b0;
  logic               rst = 1'b1;
  logic [P-1:0]       in_valid = '0, in_first = '0;
  logic [P-1:0][7:0]  in_index_a = '0, in_index_b = '0;
  logic [P-1:0][17:0] in_a_re = '0, in_a_im = '0, in_b_re = '0, in_b_im = '0;
  logic [P-1:0][4:0]  in_exponent = '0;
  logic               out_valid, out_live;
  logic [P-1:0][25:0] out_re, out_im;

  polyphase_filter #(.P(P)) dut (.*);

  always #4 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  localparam string BENCH = "tb-unit-filter";
  localparam string RUN_KIND = "cases";

  `include "unit_bench.svh"

  // Vectors of the current case, runs one after the other
  int    run_frames[$];
  int    run_first_frame[$];
  int    run_first_sample[$];
  int    frame_exponent[$];
  int    point_re[$], point_im[$];
  int    sample_re[$], sample_im[$];

  // Vector files
  task automatic read_points(string path);
    int fd, line_number, rows, frame;
    string line;
    frame = -1;
    fd = $fopen(path, "r");
    if (fd == 0) fail_now({"cannot open ", path});
    if ($fgets(line, fd) == 0 || header_of(line) != "# f d e re im") fail_now({path, ": wrong header"});
    line_number = 1;
    rows = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (!parse_row(line) || row.size() != 5)
        fail_now($sformatf("%s line %0d: not five integers", path, line_number));
      if (row[1] != rows % POINTS)
        fail_now($sformatf("%s line %0d: index %0d out of order", path, line_number, row[1]));
      if (row[1] == 0) begin
        if (row[0] == 0) begin
          run_first_frame.push_back(frame_exponent.size());
          run_frames.push_back(0);
        end else if (row[0] != frame + 1 || run_frames.size() == 0) begin
          fail_now($sformatf("%s line %0d: frame %0d follows frame %0d", path, line_number, row[0], frame));
        end
        if (row[2] < -8 || row[2] > 8)
          fail_now($sformatf("%s line %0d: exponent %0d out of range", path, line_number, row[2]));
        frame = int'(row[0]);
        run_frames[run_frames.size() - 1]++;
        frame_exponent.push_back(int'(row[2]));
      end else if (row[0] != frame || row[2] != frame_exponent[frame_exponent.size() - 1]) begin
        fail_now($sformatf("%s line %0d: frame or exponent changes inside frame %0d", path, line_number, frame));
      end
      if (row[3] < -POINT_LIMIT || row[3] >= POINT_LIMIT || row[4] < -POINT_LIMIT || row[4] >= POINT_LIMIT)
        fail_now($sformatf("%s line %0d: value outside 18 bits", path, line_number));
      point_re.push_back(int'(row[3]));
      point_im.push_back(int'(row[4]));
      rows++;
    end
    $fclose(fd);
    if (rows == 0 || rows % POINTS != 0)
      fail_now($sformatf("%s: %0d rows, not a whole number of frames", path, rows));
  endtask

  task automatic read_samples(string path);
    int fd, line_number, run, run_end;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) fail_now({"cannot open ", path});
    if ($fgets(line, fd) == 0 || header_of(line) != "# n re im live") fail_now({path, ": wrong header"});
    line_number = 1;
    run = 0;
    run_end = run_frames[0] * BEATS;
    run_first_sample.push_back(0);
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (!parse_row(line) || row.size() != 4)
        fail_now($sformatf("%s line %0d: not four integers", path, line_number));
      if (row[0] != sample_re.size())
        fail_now($sformatf("%s line %0d: sample %0d out of order", path, line_number, row[0]));
      if (row[0] == run_end && run + 1 < run_frames.size()) begin
        run++;
        run_first_sample.push_back(run_end);
        run_end += run_frames[run] * BEATS;
      end
      if (row[1] < -SAMPLE_LIMIT || row[1] >= SAMPLE_LIMIT || row[2] < -SAMPLE_LIMIT || row[2] >= SAMPLE_LIMIT)
        fail_now($sformatf("%s line %0d: value outside 26 bits", path, line_number));
      if (row[3] != (row[0] - run_first_sample[run] >= LIVE_SAMPLE))
        fail_now($sformatf("%s line %0d: live is %0d", path, line_number, row[3]));
      sample_re.push_back(int'(row[1]));
      sample_im.push_back(int'(row[2]));
    end
    $fclose(fd);
    if (sample_re.size() != run_end || run + 1 != run_frames.size())
      fail_now($sformatf("%s: %0d samples for %0d frames", path, sample_re.size(), frame_exponent.size()));
  endtask

  task automatic load_case(string directory);
    run_frames.delete();
    run_first_frame.delete();
    run_first_sample.delete();
    frame_exponent.delete();
    point_re.delete();
    point_im.delete();
    sample_re.delete();
    sample_im.delete();
    read_points({directory, "/ifft.txt"});
    read_samples({directory, "/filter.txt"});
  endtask

  // Expectation of the run being checked, switched at the first clock of a reset
  bit     checking = 0;
  int     check_run;
  int     check_beats;
  int     next_run = -1;
  int     next_beats;
  int     beats_seen;
  longint last_beat_cycle;
  longint first_cycles[$];
  longint latency;
  bit     rst_seen = 1;

  function automatic void check_beat();
    int j, sample, expected_re, expected_im, got_re, got_im;
    bit live_expected;

    if (!checking) begin
      report(OTHER_ERROR, $sformatf("valid beat at clock %0d with no frame sent", cycle));
      return;
    end
    if (beats_seen >= check_beats) begin
      report(OTHER_ERROR, $sformatf("run %0d: beat %0d beyond the %0d beats sent", check_run, beats_seen,
                                    check_beats));
      return;
    end

    j = beats_seen % BEATS;
    if (j != 0 && last_beat_cycle != cycle - 1)
      report(OTHER_ERROR, $sformatf("run %0d: gap before beat %0d of superframe %0d", check_run, j,
                                    beats_seen / BEATS));
    if (j == 0) begin
      if (first_cycles.size() == 0) begin
        report(OTHER_ERROR, $sformatf("run %0d: superframe %0d leaves before it arrived", check_run,
                                      beats_seen / BEATS));
      end else if (latency < 0) begin
        latency = cycle - first_cycles.pop_front();
      end else if (cycle - first_cycles[0] != latency) begin
        report(OTHER_ERROR, $sformatf("run %0d: superframe %0d latency %0d, earlier %0d", check_run,
                                      beats_seen / BEATS, cycle - first_cycles[0], latency));
        void'(first_cycles.pop_front());
      end else begin
        void'(first_cycles.pop_front());
      end
    end

    live_expected = P * beats_seen + P - 1 >= LIVE_SAMPLE;
    if (out_live !== live_expected)
      report(OTHER_ERROR, $sformatf("run %0d: beat %0d has live %b, expected %b", check_run, beats_seen,
                                    out_live, live_expected));

    for (int l = 0; l < P; l++) begin
      sample = P * beats_seen + l;
      if ($isunknown(out_re[l]) || $isunknown(out_im[l])) begin
        report(UNKNOWN, $sformatf("unknown run %0d sample %0d lane %0d: %h %h", check_run, sample, l,
                                  out_re[l], out_im[l]));
      end else if (sample < run_frames[check_run] * BEATS) begin
        // Samples before output frame 11 are zero, whatever the model computed for them
        expected_re = sample >= LIVE_SAMPLE ? sample_re[run_first_sample[check_run] + sample] : 0;
        expected_im = sample >= LIVE_SAMPLE ? sample_im[run_first_sample[check_run] + sample] : 0;
        got_re = int'($signed(out_re[l]));
        got_im = int'($signed(out_im[l]));
        if (got_re != expected_re || got_im != expected_im)
          report(MISMATCH, $sformatf("mismatch run %0d sample %0d (frame %0d index %0d lane %0d): %s", check_run,
                                     sample, sample / BEATS, sample % BEATS, l, $sformatf(
                                     "expected %0d %0d, got %0d %0d", expected_re, expected_im, got_re, got_im)));
        samples_checked++;
      end
    end

    beats_seen++;
    last_beat_cycle = cycle;
  endfunction

  // The expectation moves to the next run at the first clock after a reset, and every valid beat
  // before that belongs to the run that was reset.
  always @(posedge clk) begin
    if (!rst && rst_seen) begin
      checking = next_run >= 0;
      check_run = next_run;
      check_beats = next_beats;
      beats_seen = 0;
      latency = -1;
    end

    if (rst_seen) begin
      if (cycle != 0 && out_valid !== 1'b0)
        report(OTHER_ERROR, $sformatf("out_valid %b at clock %0d in reset", out_valid, cycle));
    end else if ($isunknown(out_valid)) begin
      report(UNKNOWN, $sformatf("unknown out_valid at clock %0d", cycle));
    end else if (out_valid) begin
      check_beat();
    end
    rst_seen = rst;
  end

  // Stimulus
  bit idle_unknown = 0;
  int order[P][BEATS];

  function automatic logic [17:0] junk18();
    return idle_unknown ? 18'bx : 18'($urandom);
  endfunction

  function automatic logic [4:0] junk5();
    return idle_unknown ? 5'bx : 5'($urandom);
  endfunction

  function automatic void make_order(string kind);
    int swap, other;
    for (int e = 0; e < P; e++) begin
      for (int t = 0; t < BEATS; t++) begin
        order[e][t] = 0;
        for (int b = 0; b < 7; b++) order[e][t][b] = t[6 - b];
      end
      if (kind == "shuffled") begin
        for (int t = BEATS - 1; t > 0; t--) begin
          other = $urandom_range(t, 0);
          swap = order[e][t];
          order[e][t] = order[e][other];
          order[e][other] = swap;
        end
      end
    end
  endfunction

  // Run -1 is an idle beat of junk. Frames past the end of the run fill the last superframe with silence.
  task automatic drive_beat(int run, int superframe, int beat, string order_kind);
    logic [P-1:0][17:0] a_re, a_im, b_re, b_im;
    logic [P-1:0][7:0]  index_a, index_b;
    logic [P-1:0][4:0]  exponent;
    int frame, point, index, frame_e;

    if (run >= 0 && beat == 0) make_order(order_kind);
    for (int e = 0; e < P; e++) begin
      frame = superframe * P + e;
      index = order[e][beat];
      index_a[e] = run < 0 ? junk18() : 8'(index);
      index_b[e] = run < 0 ? junk18() : 8'(index + 128);
      if (run < 0) begin
        {a_re[e], a_im[e], b_re[e], b_im[e]} = {junk18(), junk18(), junk18(), junk18()};
      end else if (frame < run_frames[run]) begin
        point = (run_first_frame[run] + frame) * POINTS;
        a_re[e] = 18'(point_re[point + index]);
        a_im[e] = 18'(point_im[point + index]);
        b_re[e] = 18'(point_re[point + index + 128]);
        b_im[e] = 18'(point_im[point + index + 128]);
        frame_e = frame_exponent[run_first_frame[run] + frame];
      end else begin
        {a_re[e], a_im[e], b_re[e], b_im[e]} = '0;
        frame_e = -8;
      end
      exponent[e] = run >= 0 && beat == 0 ? 5'(frame_e) : junk5();
    end
    in_valid <= run >= 0 ? '1 : '0;
    in_first <= run >= 0 && beat == 0 ? '1 : '0;
    in_index_a <= index_a;
    in_index_b <= index_b;
    in_a_re <= a_re;
    in_a_im <= a_im;
    in_b_re <= b_re;
    in_b_im <= b_im;
    in_exponent <= exponent;
  endtask

  task automatic drive_idle();
    drive_beat(-1, 0, 0, "");
  endtask

  // The reset is asserted between clock edges and released on one. With gap 0 the first beat of the
  // run is on the inputs in the first clock after the release. An abort resets in mid-traffic, and
  // the run's beats go on during the reset, where the filter must not take them.
  task automatic play_run(int run, string order_kind, int gap, int abort);
    int superframes, driven;
    longint deadline;

    superframes = (run_frames[run] + P - 1) / P;
    next_run = run;
    next_beats = superframes * BEATS;
    if (!rst) begin
      #1 rst = 1'b1;
      for (int k = 0; k < RESET_CLOCKS; k++) begin
        @(posedge clk);
        drive_idle();
      end
    end

    @(posedge clk);
    rst <= 1'b0;
    first_cycles.delete();
    for (int k = 0; k < gap; k++) begin
      drive_idle();
      @(posedge clk);
    end

    driven = 0;
    for (int w = 0; w < superframes; w++) begin
      for (int t = 0; t < BEATS; t++) begin
        if (t == 0) first_cycles.push_back(cycle);
        drive_beat(run, w, t, order_kind);
        @(posedge clk);
        driven++;
        if (driven == abort) begin
          #1 rst = 1'b1;
          for (int k = 0; k < RESET_CLOCKS; k++) begin
            drive_beat(run, w + (t + 1 + k) / BEATS, (t + 1 + k) % BEATS, order_kind);
            @(posedge clk);
          end
          return;
        end
      end
    end
    drive_idle();

    deadline = cycle + DRAIN_CLOCKS;
    while (beats_seen < next_beats && cycle < deadline) @(posedge clk);
    if (beats_seen < next_beats)
      fail_now($sformatf("run %0d timed out with %0d of %0d beats", run, beats_seen, next_beats));
    repeat (QUIET_CLOCKS) @(posedge clk);
  endtask

  initial begin
    string list_path, line, name, directory, order_kind;
    int list, seed, gap, abort, fields;

    if (!$value$plusargs("cases=%s", list_path)) fail_now("no +cases=LIST");
    if ($bits(dut.out_re) != P * 26 || $bits(dut.in_a_re) != P * 18 || $bits(dut.in_exponent) != P * 5)
      fail_now("port widths differ from the filter-to-output stream");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    idle_unknown = $test$plusargs("idle_unknown");
    void'($urandom(seed));

    list = $fopen(list_path, "r");
    if (list == 0) fail_now({"cannot open ", list_path});
    drive_idle();
    repeat (RESET_CLOCKS) @(posedge clk);
    while ($fgets(line, list) != 0) begin
      fields = $sscanf(line, "%s %s %s %d %d", name, directory, order_kind, gap, abort);
      if (fields != 5 || (order_kind != "reversed" && order_kind != "shuffled"))
        fail_now($sformatf("%s: cannot read case line \"%s\"", list_path, line));
      case_name = name;
      load_case(directory);
      for (int run = 0; run < run_frames.size(); run++)
        play_run(run, order_kind, run == 0 ? gap : 0, abort);
      runs_done++;
    end
    $fclose(list);
    if (runs_done == 0) fail_now("no cases listed");

    #1 rst = 1'b1;
    repeat (4) @(posedge clk);
    give_verdict();
  end

endmodule
