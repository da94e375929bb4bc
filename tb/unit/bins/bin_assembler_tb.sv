// Bin assembler against the model's tone.txt and bins.txt in +vectors=DIR, frames back to back and then
// with idle gaps and resets in mid-traffic (+seed=N). in_frame is f plus +frame_offset=N, modulo 2^25.
module bin_assembler_tb;

  localparam int BEATS = 128;
  localparam int LATENCY = 138;
  localparam int RESET_CLOCKS = 16;
  localparam int LATE_CLOCKS = 512;
  localparam int TAIL_CLOCKS = 400;
  localparam int PART_MIN = -131072;
  localparam int PART_MAX = 131071;
  localparam int REPORT_LIMIT = 10;

  typedef struct packed {
    logic [7:0]  home, other;
    logic        other_valid;
    logic [17:0] u_home_re, u_home_im, v_home_re, v_home_im;
    logic [17:0] u_other_re, u_other_im, v_other_re, v_other_im;
  } tone_beat_t;

  typedef struct packed {
    logic [4:0]  exponent;
    logic [17:0] a_re, a_im, b_re, b_im;
  } bin_beat_t;

  typedef struct packed {
    int     frame;
    int     pass;
    longint due;
  } expected_frame_t;

  // Queues hold plain vectors, because Icarus has no queues of structs
  typedef logic [$bits(tone_beat_t) - 1:0] tone_word_t;
  typedef logic [$bits(bin_beat_t) - 1:0] bin_word_t;
  typedef logic [$bits(expected_frame_t) - 1:0] expected_word_t;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0, in_first = 1'b0;
  logic [24:0] in_frame = '0;
  logic [7:0]  in_bin_home = '0, in_bin_other = '0;
  logic        in_other_valid = 1'b0;
  logic [17:0] in_u_home_re = '0, in_u_home_im = '0, in_v_home_re = '0, in_v_home_im = '0;
  logic [17:0] in_u_other_re = '0, in_u_other_im = '0, in_v_other_re = '0, in_v_other_im = '0;
  logic        out_valid, out_first;
  logic [6:0]  out_index;
  logic [17:0] out_a_re, out_a_im, out_b_re, out_b_im;
  logic [4:0]  out_exponent;

  bin_assembler dut (.*);

  always #4 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  string case_name;
  int frame_offset;
  tone_word_t tone_beats[$];
  bin_word_t  bin_beats[$];
  bin_beat_t  previous_bin;
  int frames;

  // Counters of the verdict
  int beats_checked = 0, frames_checked = 0;
  int data_errors = 0, exponent_errors = 0, marker_errors = 0, timing_errors = 0;
  int unknown_beats = 0, extra_beats = 0, missing_beats = 0;
  int frames_sent = 0, frames_dropped = 0, checked_before_reset = -1;
  int reports = 0;

  // Vector files

  function automatic void file_failure(string path, int line_number, string reason);
    $display("FAIL bins %s: %s line %0d: %s", case_name, path, line_number, reason);
    $fatal(1);
  endfunction

  function automatic bit in_range(int value, int low, int high);
    return value >= low && value <= high;
  endfunction

  // Parse by hand, because $sscanf takes "3.5" as 3 and its return value at the end of the line
  // differs between simulators.
  int fields[16];

  function automatic int parse_fields(string line);
    int count, digits;
    bit negative;
    longint value;
    count = 0;
    digits = 0;
    negative = 1'b0;
    value = 0;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == 8'd9 || line[i] == 8'd10 || line[i] == 8'd13) begin
        if (negative && digits == 0) return -1;
        if (digits != 0) begin
          if (count == $size(fields)) return -1;
          fields[count] = int'(negative ? -value : value);
          count++;
        end
        digits = 0;
        negative = 1'b0;
        value = 0;
      end else if (line[i] == "-" && digits == 0 && !negative) begin
        negative = 1'b1;
      end else if (line[i] >= "0" && line[i] <= "9" && digits < 10) begin
        value = value * 10 + longint'(line[i] - "0");
        digits++;
      end else begin
        return -1;
      end
    end
    return count;
  endfunction

  function automatic void store_tone(string path, int line_number);
    tone_beat_t beat;
    if (!in_range(fields[2], 0, 255) || !in_range(fields[3], 0, 255) || !in_range(fields[4], 0, 1))
      file_failure(path, line_number, "bin or valid flag out of range");
    for (int i = 5; i < 13; i++)
      if (!in_range(fields[i], PART_MIN, PART_MAX)) file_failure(path, line_number, "part outside 18 bits");
    beat = '{fields[2][7:0], fields[3][7:0], fields[4][0], fields[5][17:0], fields[6][17:0],
             fields[7][17:0], fields[8][17:0], fields[9][17:0], fields[10][17:0], fields[11][17:0],
             fields[12][17:0]};
    tone_beats.push_back(beat);
  endfunction

  function automatic void store_bin(string path, int line_number);
    bin_beat_t beat;
    if (!in_range(fields[2], -8, 8)) file_failure(path, line_number, "exponent outside -8 to 8");
    if (fields[1] != 0 && fields[2] != int'($signed(previous_bin.exponent)))
      file_failure(path, line_number, "exponent changes within the frame");
    for (int i = 3; i < 7; i++)
      if (!in_range(fields[i], PART_MIN, PART_MAX)) file_failure(path, line_number, "value outside 18 bits");
    beat = '{fields[2][4:0], fields[3][17:0], fields[4][17:0], fields[5][17:0], fields[6][17:0]};
    bin_beats.push_back(beat);
    previous_bin = beat;
  endfunction

  // Both files have one beat a line, led by the frame and the beat within it. tone.txt has 13
  // columns and bins.txt 7.
  function automatic int load_vectors(string path, int columns);
    int handle, line_number, row;
    string line;

    handle = $fopen(path, "r");
    if (handle == 0) file_failure(path, 0, "cannot open");
    line_number = 0;
    row = 0;
    while ($fgets(line, handle) > 0) begin
      line_number++;
      if (line[0] == "#") begin
        if (row != 0) file_failure(path, line_number, "comment after the first beat");
        continue;
      end
      if (parse_fields(line) != columns)
        file_failure(path, line_number, $sformatf("expected %0d integers", columns));
      if (fields[0] != row / BEATS || fields[1] != row % BEATS)
        file_failure(path, line_number, "frame or beat out of order");
      if (columns == 13) store_tone(path, line_number);
      else store_bin(path, line_number);
      row++;
    end
    $fclose(handle);
    if (row == 0 || row % BEATS != 0) file_failure(path, line_number, "not a whole number of frames");
    return row;
  endfunction

  // Scoreboard

  expected_word_t  pending[$];
  expected_frame_t current, next_due;
  int  out_beat = 0;

  function automatic void report(string text);
    if (reports < REPORT_LIMIT) $display("mismatch %s", text);
    reports++;
  endfunction

  function automatic string where(int beat);
    return $sformatf("pass %0d frame %0d beat %0d", current.pass, current.frame, beat);
  endfunction

  function automatic void compare_field(string name, logic [17:0] got, logic [17:0] expected, int beat);
    if (got !== expected) begin
      data_errors++;
      report($sformatf("%s %s: expected %0d, got %0d", where(beat), name, $signed(expected), $signed(got)));
    end
  endfunction

  function automatic void check_beat();
    bin_beat_t expected;
    longint due;

    if (out_beat == 0) begin
      if (pending.size() == 0) begin
        extra_beats++;
        report($sformatf("output beat at clock %0d with no frame due", cycle + 1));
        return;
      end
      current = pending.pop_front();
    end
    expected = bin_beats[current.frame * BEATS + out_beat];
    beats_checked++;

    // Test each port alone, because Icarus finds an unknown in a concatenation of these outputs
    // although none of them holds one.
    if ($isunknown(out_first) || $isunknown(out_index) || $isunknown(out_a_re) || $isunknown(out_a_im) ||
        $isunknown(out_b_re) || $isunknown(out_b_im) || $isunknown(out_exponent)) begin
      unknown_beats++;
      report($sformatf("%s: unknown value on a valid output", where(out_beat)));
    end

    // A late or early frame counts once, and its later beats are then timed from its first
    due = current.due + longint'(out_beat);
    if (cycle + 1 != due) begin
      timing_errors++;
      report($sformatf("%s: at clock %0d, due at %0d", where(out_beat), cycle + 1, due));
      current.due = cycle + 1 - longint'(out_beat);
    end
    if (out_first !== (out_beat == 0) || out_index !== out_beat[6:0]) begin
      marker_errors++;
      report($sformatf("%s: first %b index %0d", where(out_beat), out_first, out_index));
    end
    if (out_exponent !== expected.exponent) begin
      exponent_errors++;
      report($sformatf("%s exponent: expected %0d, got %0d", where(out_beat), $signed(expected.exponent),
                       $signed(out_exponent)));
    end
    compare_field("Xs[k] re", out_a_re, expected.a_re, out_beat);
    compare_field("Xs[k] im", out_a_im, expected.a_im, out_beat);
    compare_field("Xs[k+128] re", out_b_re, expected.b_re, out_beat);
    compare_field("Xs[k+128] im", out_b_im, expected.b_im, out_beat);

    out_beat++;
    if (out_beat == BEATS) begin
      out_beat = 0;
      frames_checked++;
    end
  endfunction

  function automatic int failures();
    return data_errors + exponent_errors + marker_errors + timing_errors + unknown_beats + extra_beats +
           missing_beats;
  endfunction

  function automatic void verdict(string reason);
    string counts;
    counts = $sformatf("%0d frames sent, %0d dropped by resets, %0d checked (%0d beats)", frames_sent,
                       frames_dropped, frames_checked, beats_checked);
    counts = {counts, $sformatf("; errors: %0d data, %0d exponent, %0d marker, %0d timing", data_errors,
                                exponent_errors, marker_errors, timing_errors)};
    counts = {counts, $sformatf(", %0d unknown, %0d extra, %0d missing", unknown_beats, extra_beats,
                                missing_beats)};
    if (reason != "") counts = {reason, "; ", counts};
    if (reason != "" || failures() != 0) begin
      $display("FAIL bins %s: %s", case_name, counts);
      $fatal(1);
    end
    $display("PASS bins %s: %s", case_name, counts);
    $finish;
  endfunction

  // Output monitor, sampled between edges

  always @(negedge clk) begin
    longint due;

    if (!rst) begin
      if ($isunknown(out_valid)) begin
        unknown_beats++;
        report($sformatf("out_valid unknown at clock %0d", cycle + 1));
      end else if (out_valid) begin
        check_beat();
      end

      if (out_beat != 0 || pending.size() != 0) begin
        next_due = pending.size() != 0 ? pending[0] : current;
        due = out_beat != 0 ? current.due + longint'(out_beat) : next_due.due;
        if (cycle + 1 > due + longint'(LATE_CLOCKS)) begin
          missing_beats = (out_beat != 0 ? BEATS - out_beat : 0) + pending.size() * BEATS;
          verdict($sformatf("time-out at clock %0d waiting for the beat due at %0d", cycle + 1, due));
        end
      end
    end
  end

  // Stimulus

  int unsigned random_state = 32'h1;
  int reset_clocks_left = RESET_CLOCKS - 1;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  // Inputs change 1 ns after the edge. The last reset clock is counted here, so the beat driven
  // after it goes in with the first clock that sees the reset low.
  task automatic next_clock();
    @(posedge clk);
    #1;
    if (rst) begin
      if (reset_clocks_left == 0) rst = 1'b0;
      else reset_clocks_left--;
    end
  endtask

  task automatic assert_reset();
    rst = 1'b1;
    reset_clocks_left = RESET_CLOCKS - 1;
    frames_dropped += pending.size() + (out_beat != 0 ? 1 : 0);
    pending.delete();
    out_beat = 0;
    checked_before_reset = frames_checked;
  endtask

  task automatic drive_idle();
    logic [191:0] noise;
    tone_beat_t junk;
    noise = {next_random(), next_random(), next_random(), next_random(), next_random(), next_random()};
    junk = noise[$bits(tone_beat_t) - 1:0];
    in_valid = 1'b0;
    in_first = 1'b0;
    in_frame = noise[191:167];
    {in_bin_home, in_bin_other, in_other_valid, in_u_home_re, in_u_home_im, in_v_home_re, in_v_home_im,
     in_u_other_re, in_u_other_im, in_v_other_re, in_v_other_im} = junk;
  endtask

  task automatic idle_clocks(int count);
    repeat (count) begin
      next_clock();
      drive_idle();
    end
  endtask

  task automatic finish_reset();
    while (rst && reset_clocks_left != 0) idle_clocks(1);
  endtask

  // A reset at reset_beat cuts the frame, and its remaining beats are still driven while the reset
  // lasts, because the unit must not take any of them.
  task automatic play_frame(int frame, int pass, int reset_beat = -1);
    expected_frame_t entry;
    for (int beat = 0; beat < BEATS; beat++) begin
      next_clock();
      if (beat == reset_beat) assert_reset();
      if (beat == 0 && !rst) begin
        entry.frame = frame;
        entry.pass = pass;
        entry.due = cycle + 1 + longint'(LATENCY);
        pending.push_back(entry);
        frames_sent++;
      end
      in_valid = 1'b1;
      in_first = beat == 0;
      in_frame = 25'(frame + frame_offset);
      {in_bin_home, in_bin_other, in_other_valid, in_u_home_re, in_u_home_im, in_v_home_re, in_v_home_im,
       in_u_other_re, in_u_other_im, in_v_other_re, in_v_other_im} = tone_beats[frame * BEATS + beat];
      if (rst && reset_clocks_left == 0) return;
    end
    finish_reset();
  endtask

  task automatic drain();
    while (pending.size() != 0 || out_beat != 0) idle_clocks(1);
    idle_clocks(TAIL_CLOCKS);
  endtask

  initial begin
    wait (frames > 0);
    #(longint'(frames * 2 * (BEATS + 320) * 8 + 100_000))
    verdict("run time-out");
  end

  initial begin
    string folder;
    int seed, cut_frame, late_frame;

    if (!$value$plusargs("vectors=%s", folder)) begin
      $display("FAIL bins: give +vectors=DIR");
      $fatal(1);
    end
    if (!$value$plusargs("case=%s", case_name)) case_name = folder;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("frame_offset=%d", frame_offset)) frame_offset = 0;
    random_state = seed == 0 ? 32'h1 : seed;
    frames = load_vectors({folder, "/tone.txt"}, 13) / BEATS;
    if (load_vectors({folder, "/bins.txt"}, 7) != frames * BEATS) begin
      $display("FAIL bins %s: bins.txt and tone.txt differ in length", case_name);
      $fatal(1);
    end
    cut_frame = frames / 3;
    late_frame = 2 * frames / 3;

    // Power-up reset
    drive_idle();
    finish_reset();

    // Back to back from the first clock after the reset
    for (int frame = 0; frame < frames; frame++) play_frame(frame, 1);
    drain();

    // Idle gaps and two resets, each followed by a frame in its first clock
    for (int frame = 0; frame < frames; frame++) begin
      if (frame != late_frame + 1) begin
        case (random_below(3))
          0: ;
          1: idle_clocks(1 + random_below(8));
          default: idle_clocks(9 + random_below(300));
        endcase
      end
      if (frame == cut_frame) play_frame(frame, 2, random_below(BEATS));
      play_frame(frame, 2);
      if (frame == late_frame) begin
        idle_clocks(random_below(LATENCY));
        next_clock();
        assert_reset();
        drive_idle();
        finish_reset();
      end
    end
    drain();

    if (frames_checked <= checked_before_reset) verdict("no frame was checked after the last reset");
    verdict("");
  end

endmodule
