// Scenario test: host operations over UDP, DAC words against the model

int expected_sample[$];
int expected_i[$];
int expected_q[$];

task automatic load_expected(input string path);
  int file = $fopen(path, "r");
  string line;
  if (!host.check(file != 0, $sformatf("cannot open %s", path))) return;
  while ($fgets(line, file)) begin
    int sample;
    int i_word;
    int q_word;
    if (line.len() == 0 || line[0] == "#") continue;
    if ($sscanf(line, "%d %d %d", sample, i_word, q_word) != 3) begin
      void'(host.check(0, $sformatf("%s: cannot parse '%s'", path, line)));
      break;
    end
    expected_sample.push_back(sample);
    expected_i.push_back(i_word);
    expected_q.push_back(q_word);
  end
  $fclose(file);
  void'(host.check(expected_sample.size() > 0, $sformatf("%s holds no words", path)));
endtask

// The settings written before the first commit take effect within 1 us, so
// the capture starts after that. Earlier words could still carry the reset
// format and look non-zero.
task automatic arm_capture();
  fork
    begin
      #1.5us;
      capture.enable = 1;
    end
  join_none
endtask

// COMMIT is written right behind the posted table writes, without waiting
// for their replies, and the frame count is read right behind COMMIT. The
// card serves one request at a time, so every request ahead of COMMIT
// delays the commit by about 2 us. COMMIT_STATUS and COMMIT_FRAME are then
// polled as one block until busy clears.
task automatic timed_commit(input int frame, inout logic [7:0] generation);
  Request count_read;
  Request commit_write;
  byte unsigned status_code;
  words_t data;
  words_t none;
  words_t commit_word = '{32'h8000_0000 | 32'(frame[23:0])};
  bit ok;
  logic [31:0] requested_at = 32'hFFFF_FFFF;
  logic [31:0] status = 32'h0000_0001;
  logic [31:0] landed = 32'hFFFF_FFFF;
  realtime deadline;
  int polls = 0;

  host.issue(OPCODE_WRITE, REG_COMMIT, 16'd1, commit_word, commit_write);
  host.issue(OPCODE_READ, REG_FRAME_COUNT, 16'd1, none, count_read);
  host.drain();
  host.complete(commit_write, status_code, data, ok);
  if (!host.check(ok && status_code == STATUS_DONE, $sformatf("COMMIT write for frame %0d: status %0d", frame,
                                                              status_code)))
    return;
  host.complete(count_read, status_code, data, ok);
  if (ok && status_code == STATUS_DONE && data.size() == 1) requested_at = data[0];

  deadline = $realtime + 1ms;
  while (status[0] !== 1'b0 && $realtime < deadline) begin
    host.read(REG_COMMIT_STATUS, 2, data);
    if (data.size() != 2) break;
    status = data[0];
    landed = data[1];
    polls++;
  end
  $display("%t commit for frame %0d written by frame %0d, landed at %0d after %0d polls, status %08h", $realtime,
           frame, requested_at, landed, polls, status);

  if (!host.check(status[0] === 1'b0, $sformatf("commit for frame %0d did not finish", frame))) return;
  void'(host.check(status[1] === 1'b0, $sformatf("commit for frame %0d was late (written by frame %0d)", frame,
                                                 requested_at)));
  void'(host.check(status[15:8] === generation + 8'd1,
                   $sformatf("commit generation %0d, expected %0d", status[15:8], generation + 8'd1)));
  void'(host.check(landed === 32'(frame), $sformatf("commit for frame %0d landed at frame %0d", frame, landed)));
  generation = status[15:8];
endtask

// The model counts frames from the synthesis reset, but the card needs some
// microseconds before it answers on Ethernet, and a large first table takes
// longer still. Every commit is therefore moved by the same shift, chosen at
// the first commit as a multiple of 6 so that each frame keeps its engine at
// P=2 and P=3. Before the first commit the output is zero, so the shift
// only delays the words, and the alignment on the first non-zero word takes
// it out.
localparam int SHIFT_MARGIN = 32;

task automatic choose_shift(input int first_frame, output int shift);
  logic [31:0] now;
  if ($value$plusargs("frame_shift=%d", shift)) return;
  host.read_word(REG_FRAME_COUNT, now);
  shift = int'(now) + SHIFT_MARGIN - first_frame;
  shift = shift <= 0 ? 0 : (shift + 5) / 6 * 6;
endtask

// complete stays 0 when the file cannot be read to its end
task automatic run_operations(input string path, output int commits, output int shift, output bit complete);
  int file = $fopen(path, "r");
  string kind;
  string rest;
  logic [7:0] generation;
  logic [31:0] status;
  bit verbose = $test$plusargs("verbose");
  commits = 0;
  shift = 0;
  complete = 0;
  if (!host.check(file != 0, $sformatf("cannot open %s", path))) return;

  host.read_word(REG_COMMIT_STATUS, status);
  generation = status[15:8];

  while ($fscanf(file, "%s", kind) == 1) begin
    if (kind[0] == "#") begin
      void'($fgets(rest, file));
    end else if (kind == "write") begin
      logic [31:0] address;
      logic [31:0] word;
      int count;
      words_t words;
      if ($fscanf(file, "%h %d", address, count) != 2) begin
        void'(host.check(0, $sformatf("%s: bad write line", path)));
        return;
      end
      for (int i = 0; i < count; i++) begin
        if ($fscanf(file, "%h", word) != 1) begin
          void'(host.check(0, $sformatf("%s: write at %0h cut short", path, address)));
          return;
        end
        words.push_back(word);
      end
      if (verbose) $display("%t write %0d words at %0h", $realtime, count, address);
      host.post_write(address, words);
    end else if (kind == "commit") begin
      int frame;
      if ($fscanf(file, "%d", frame) != 1) begin
        void'(host.check(0, $sformatf("%s: bad commit line", path)));
        return;
      end
      if (commits == 0) begin
        choose_shift(frame, shift);
        arm_capture();
      end
      timed_commit(frame + shift, generation);
      commits++;
    end else begin
      void'(host.check(0, $sformatf("%s: unknown operation '%s'", path, kind)));
      return;
    end
  end
  $fclose(file);
  host.drain();
  if (commits == 0) arm_capture();
  complete = 1;
endtask

task automatic compare_words(output int compared, output int mismatches);
  compared = 0;
  mismatches = 0;
  foreach (expected_sample[k]) begin
    if (k >= capture.i_words.size()) break;
    compared++;
    if (capture.i_words[k] != expected_i[k] || capture.q_words[k] != expected_q[k]) begin
      if (mismatches < 10)
        $display("  sample %0d: card I %0d Q %0d, model I %0d Q %0d", expected_sample[k], capture.i_words[k],
                 capture.q_words[k], expected_i[k], expected_q[k]);
      mismatches++;
    end
  end
endtask

// Captured words with the model's sample numbers, for a look at a failure
task automatic save_capture(input string path);
  int file = $fopen(path, "w");
  if (!host.check(file != 0, $sformatf("cannot write %s", path))) return;
  $fdisplay(file, "# n I Q");
  foreach (capture.i_words[k])
    $fdisplay(file, "%0d %0d %0d", expected_sample[0] + k, capture.i_words[k], capture.q_words[k]);
  $fclose(file);
endtask

task automatic scenario_test();
  string operations;
  string expected;
  string captured;
  string case_name = "scenario";
  int limit_us = 2000;
  int commits;
  int shift;
  bit complete;
  int compared;
  int mismatches;
  realtime deadline;

  void'($value$plusargs("case=%s", case_name));
  void'($value$plusargs("timeout_us=%d", limit_us));
  void'($value$plusargs("offset_binary=%d", capture.offset_binary));
  if (!host.check($value$plusargs("ops=%s", operations), "no +ops file")) return;
  if (!host.check($value$plusargs("expected=%s", expected), "no +expected file")) return;
  load_expected(expected);
  if (host.failures != 0) return;

  wait_for_link();
  if (host.failures != 0) return;
  host.expect_words(REG_ID, '{ID_VALUE}, "ID");
  run_operations(operations, commits, shift, complete);
  if (!complete) return;

  // Stop short of the watchdog so that the count is reported.
  deadline = limit_us * 1us - 20us;
  while (capture.i_words.size() < expected_sample.size() && $realtime < deadline) #1us;

  compare_words(compared, mismatches);
  if ($value$plusargs("captured=%s", captured)) save_capture(captured);
  $display("case %s: %0d commits shifted by %0d frames, %0d zero words before the first non-zero one, %0d words captured",
           case_name, commits, shift, capture.skipped, capture.i_words.size());
  void'(host.check(capture.i_words.size() >= expected_sample.size(),
                   $sformatf("%0d words captured, %0d expected", capture.i_words.size(), expected_sample.size())));
  void'(host.check(mismatches == 0, $sformatf("%0d of %0d words differ from the model", mismatches, compared)));
  summary = $sformatf(", case %s, %0d words compared, %0d mismatches, frame shift %0d", case_name, compared,
                      mismatches, shift);
endtask
