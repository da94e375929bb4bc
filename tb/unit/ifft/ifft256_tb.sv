// Unit testbench of ifft256 against the model's bins.txt and ifft.txt, including idle gaps and resets.
// Run it from the repository root, where the twiddle ROM is found, with +cases=LIST.
module ifft256_tb;

  localparam int BEATS = 128;
  localparam int POINTS = 256;
  localparam int RESET_CLOCKS = 16;
  localparam int LATENCY = 174;
  localparam int TIMEOUT_CLOCKS = 4096;
  localparam int WORD_MIN = -131072;
  localparam int WORD_MAX = 131071;
  localparam longint NOT_A_NUMBER = 64'sd1 << 40;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0, in_first = 1'b0;
  logic [17:0] in_a_re, in_a_im, in_b_re, in_b_im;
  logic [4:0]  in_exponent;
  logic        out_valid, out_first;
  logic [4:0]  out_exponent;
  logic [7:0]  out_index_a, out_index_b;
  logic [17:0] out_a_re, out_a_im, out_b_re, out_b_im;

  ifft256 dut (.*);

  always #4 clk = ~clk;

  // Vectors of every case, frames in list order
  string case_name[$];
  string case_traffic[$];
  int    case_start[$];
  int    frame_exponent[$];
  logic [17:0] beat_a_re[$], beat_a_im[$], beat_b_re[$], beat_b_im[$];
  int    point_re[$], point_im[$];

  // Vector parsing
  string words[$];
  int    fields[8];

  function automatic void split_words(string line);
    int start;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == 8'd9 || line[i] == 8'd10 || line[i] == 8'd13 || line[i] == 8'd32) begin
        if (start >= 0) words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  // Parse by hand, because $sscanf takes "3.5" as 3 and, in Icarus, "x" as a number.
  function automatic longint to_integer(string word);
    longint magnitude;
    int negative;
    negative = (word.len() > 1 && word[0] == "-") ? 1 : 0;
    magnitude = 0;
    if (word.len() == negative || word.len() - negative > 12) return NOT_A_NUMBER;
    for (int i = negative; i < word.len(); i++) begin
      if (word[i] < "0" || word[i] > "9") return NOT_A_NUMBER;
      magnitude = magnitude * 10 + longint'(word[i]) - 48;
    end
    return negative == 1 ? -magnitude : magnitude;
  endfunction

  task automatic reject_vectors(string message);
    $display("FAIL tb-unit-ifft: %s (0 frames checked)", message);
    $fatal(1, "bad vectors");
  endtask

  task automatic read_row(string path, int line_number, string line, int count);
    longint value;
    split_words(line);
    if (words.size() != count)
      reject_vectors($sformatf("%s line %0d: %0d fields, %0d expected", path, line_number, words.size(), count));
    for (int i = 0; i < count; i++) begin
      value = to_integer(words[i]);
      if (value < longint'(WORD_MIN) || value > longint'(WORD_MAX))
        reject_vectors($sformatf("%s line %0d: field %0d (%s) is not an 18-bit integer", path, line_number,
                                  i + 1, words[i]));
      fields[i] = int'(value);
    end
  endtask

  task automatic open_vectors(string path, string header, output int fd);
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) reject_vectors({"cannot open ", path});
    if ($fgets(line, fd) == 0) line = "";
    split_words(line);
    line = "";
    foreach (words[i]) line = {line, i == 0 ? "" : " ", words[i]};
    if (line != header) reject_vectors({path, ": header is not \"", header, "\""});
  endtask

  task automatic read_bins(string path, int first_frame, output int frames);
    int fd, row, f, k, e, a_re, a_im, b_re, b_im;
    string line;
    open_vectors(path, "# f k e low_re low_im high_re high_im", fd);
    row = 0;
    while ($fgets(line, fd) != 0) begin
      read_row(path, row + 2, line, 7);
      f = fields[0];
      k = fields[1];
      e = fields[2];
      if (f != row / BEATS || k != row % BEATS)
        reject_vectors($sformatf("%s line %0d: frame %0d beat %0d out of order", path, row + 2, f, k));
      if (e < -8 || e > 8)
        reject_vectors($sformatf("%s line %0d: exponent %0d out of range", path, row + 2, e));
      if (k == 0) frame_exponent.push_back(e);
      else if (e != frame_exponent[first_frame + f])
        reject_vectors($sformatf("%s line %0d: exponent changes within frame %0d", path, row + 2, f));
      a_re = fields[3];
      a_im = fields[4];
      b_re = fields[5];
      b_im = fields[6];
      beat_a_re.push_back(a_re[17:0]);
      beat_a_im.push_back(a_im[17:0]);
      beat_b_re.push_back(b_re[17:0]);
      beat_b_im.push_back(b_im[17:0]);
      row++;
    end
    $fclose(fd);
    if (row == 0 || row % BEATS != 0)
      reject_vectors($sformatf("%s: %0d rows, not a whole number of frames", path, row));
    frames = row / BEATS;
  endtask

  task automatic read_points(string path, int first_frame, int frames);
    int fd, row, f, d;
    string line;
    open_vectors(path, "# f d e re im", fd);
    row = 0;
    while ($fgets(line, fd) != 0) begin
      read_row(path, row + 2, line, 5);
      f = fields[0];
      d = fields[1];
      if (f != row / POINTS || d != row % POINTS || f >= frames)
        reject_vectors($sformatf("%s line %0d: frame %0d index %0d out of order", path, row + 2, f, d));
      if (fields[2] != frame_exponent[first_frame + f])
        reject_vectors($sformatf("%s line %0d: exponent %0d differs from the input's", path, row + 2, fields[2]));
      point_re.push_back(fields[3]);
      point_im.push_back(fields[4]);
      row++;
    end
    $fclose(fd);
    if (row != frames * POINTS)
      reject_vectors($sformatf("%s: %0d rows for %0d frames", path, row, frames));
  endtask

  // Case list, one line per case with its name, vector folder and "steady" or "disturbed"
  task automatic read_cases();
    string list_path, line, name, folder, traffic;
    int fd, frames;
    if (!$value$plusargs("cases=%s", list_path)) reject_vectors("no +cases=FILE given");
    fd = $fopen(list_path, "r");
    if (fd == 0) reject_vectors({"cannot open ", list_path});
    while ($fgets(line, fd) != 0) begin
      split_words(line);
      if (words.size() != 3 || (words[2] != "steady" && words[2] != "disturbed"))
        reject_vectors($sformatf("%s: bad line \"%s\" (%0d words)", list_path, line, words.size()));
      name = words[0];
      folder = words[1];
      traffic = words[2];
      case_name.push_back(name);
      case_traffic.push_back(traffic);
      case_start.push_back(frame_exponent.size());
      read_bins({folder, "/bins.txt"}, frame_exponent.size(), frames);
      read_points({folder, "/ifft.txt"}, frame_exponent.size() - frames, frames);
      $display("case %s: %0d frames, %s traffic", name, frames, traffic);
    end
    $fclose(fd);
    if (case_name.size() == 0) reject_vectors({list_path, " lists no case"});
    case_start.push_back(frame_exponent.size());
  endtask

  // Idle gaps and resets of disturbed cases. A gap of 1 to 4 clocks is outside the unit's contract, so the
  // shortest gap is 5.
  function automatic int gap_length(int gap);
    case (gap % 11)
      5:       return 16;
      6:       return 40;
      7:       return 127;
      8:       return 128;
      9:       return 129;
      10:      return 300;
      default: return gap % 11 + 5;
    endcase
  endfunction

  int gap_before[$];
  int reset_frame[$], reset_beat[$], reset_length[$];
  bit reset_streaming[$];

  task automatic add_reset(int frame, int beat, int clocks, bit streaming);
    reset_frame.push_back(frame);
    reset_beat.push_back(beat);
    reset_length.push_back(clocks);
    reset_streaming.push_back(streaming);
  endtask

  task automatic plan_traffic();
    int gaps, length;
    gaps = 0;
    for (int c = 0; c < case_name.size(); c++) begin
      length = case_start[c + 1] - case_start[c];
      for (int f = 0; f < length; f++) begin
        if (case_traffic[c] == "disturbed" && f % 8 == 5) begin
          gap_before.push_back(gap_length(gaps));
          gaps++;
        end else begin
          gap_before.push_back(0);
        end
      end

      // Four resets, with an odd number of frames output between the first ones, so that state that
      // toggles per frame is seen to be reset. Input either streams on through a reset or stops.
      if (case_traffic[c] == "disturbed" && length >= 100) begin
        add_reset(case_start[c] + 20, 120, RESET_CLOCKS + 4, 1'b1);
        add_reset(case_start[c] + 59, 61, RESET_CLOCKS, 1'b0);
        add_reset(case_start[c] + 80, 0, RESET_CLOCKS + 1, 1'b1);
        add_reset(case_start[c] + 83, 127, RESET_CLOCKS, 1'b0);
      end
    end
  endtask

  function automatic string locate(int frame);
    string place;
    place = "unknown frame";
    for (int c = case_name.size() - 1; c >= 0; c--)
      if (frame >= case_start[c]) begin
        place = $sformatf("case %s frame %0d", case_name[c], frame - case_start[c]);
        break;
      end
    if (frame + 1 < gap_before.size() && gap_before[frame + 1] > 0)
      place = $sformatf("%s (followed by a %0d-clock gap)", place, gap_before[frame + 1]);
    return place;
  endfunction

  // Stimulus
  int        frame_driven = -1;
  bit        idle_unknown;
  bit        vectors_ready = 1'b0;
  bit        traffic_done = 1'b0;
  int        reset_count = 0;
  bit [31:0] junk = 32'd1;

  task automatic drive_beat(int frame, int beat);
    int at, exponent;
    at = frame * BEATS + beat;
    exponent = frame_exponent[frame];
    in_valid    <= 1'b1;
    in_first    <= beat == 0;
    in_exponent <= exponent[4:0];
    in_a_re     <= beat_a_re[at];
    in_a_im     <= beat_a_im[at];
    in_b_re     <= beat_b_re[at];
    in_b_im     <= beat_b_im[at];
    frame_driven <= frame;
  endtask

  // Idle beats carry unknowns or noise, which the unit must ignore.
  task automatic drive_idle();
    in_valid <= 1'b0;
    in_first <= 1'b0;
    if (idle_unknown) begin
      {in_a_re, in_a_im, in_b_re, in_b_im} <= 'x;
      in_exponent <= 'x;
    end else begin
      junk = junk * 32'd1103515245 + 32'd12345;
      {in_a_re, in_a_im, in_b_re, in_b_im} <= {junk, junk ^ 32'hA5A5_5A5A, junk[7:0]};
      in_exponent <= junk[20:16];
    end
  endtask

  // The reset rises between clock edges and falls on an edge together with beat 0 of the next frame.
  task automatic pulse_reset(int clocks, bit streaming, inout int frame, inout int beat);
    #3 rst = 1'b1;
    reset_count++;
    for (int clock = 0; clock < clocks; clock++) begin
      @(posedge clk);
      if (streaming) begin
        beat++;
        if (beat == BEATS) begin
          beat = 0;
          frame++;
        end
        drive_beat(frame, beat);
      end else begin
        drive_idle();
      end
    end
    frame++;
    beat = 0;
    rst <= 1'b0;
    drive_beat(frame, 0);
  endtask

  initial begin
    int frame, beat, next_reset;
    idle_unknown = $test$plusargs("idle_unknown");
    drive_idle();
    read_cases();
    plan_traffic();
    vectors_ready = 1'b1;

    repeat (RESET_CLOCKS) @(posedge clk);
    rst <= 1'b0;
    frame = 0;
    beat = 0;
    next_reset = 0;
    drive_beat(frame, beat);

    while (frame < frame_exponent.size()) begin
      if (next_reset < reset_frame.size() && frame == reset_frame[next_reset] && beat == reset_beat[next_reset]) begin
        pulse_reset(reset_length[next_reset], reset_streaming[next_reset], frame, beat);
        next_reset++;
      end

      @(posedge clk);
      beat++;
      if (beat == BEATS) begin
        beat = 0;
        frame++;
        if (frame == frame_exponent.size()) break;
        repeat (gap_before[frame]) begin
          drive_idle();
          @(posedge clk);
        end
      end
      drive_beat(frame, beat);
    end
    drive_idle();
    traffic_done = 1'b1;
  end

  // Checker
  int  expected_frames[$];
  int  input_time[$];
  int  clock_count = 0;
  bit  in_output_frame = 1'b0;
  int  output_frame, output_beat;
  bit  index_seen[POINTS];
  int  frames_started = 0, frames_aborted = 0, frames_checked = 0;
  int  values_checked = 0, value_errors = 0, exponent_errors = 0, latency_errors = 0, protocol_errors = 0;
  int  unknown_errors = 0;
  int  reports = 0;
  int  max_reports = 10;
  int  quiet_clocks = 0;
  int  latency, latency_min = 1 << 30, latency_max = 0;
  int  reset_clocks = 0;
  bit  timed_out = 1'b0;

  initial void'($value$plusargs("max_reports=%d", max_reports));

  function automatic void report(string message);
    if (reports < max_reports) $display("ERROR at clock %0d: %s", clock_count, message);
    reports++;
  endfunction

  function automatic void check_point(logic [7:0] index, logic [17:0] re, logic [17:0] im);
    int at;
    if (index_seen[index]) begin
      protocol_errors++;
      report($sformatf("%s: index %0d delivered twice", locate(output_frame), index));
      return;
    end
    index_seen[index] = 1'b1;
    at = output_frame * POINTS + int'(index);
    values_checked++;
    if (int'($signed(re)) != point_re[at] || int'($signed(im)) != point_im[at]) begin
      value_errors++;
      report($sformatf("%s index %0d: expected (%0d, %0d), got (%0d, %0d)", locate(output_frame), index,
                       point_re[at], point_im[at], $signed(re), $signed(im)));
    end
  endfunction

  always @(posedge clk) begin
    clock_count++;
    // The first edge of a reset may still see the last beat from before it, so outputs are checked
    // from the second edge on.
    if (rst) begin
      reset_clocks++;
      if (reset_clocks == 1) begin
        frames_aborted += expected_frames.size() + (in_output_frame ? 1 : 0);
        expected_frames.delete();
        input_time.delete();
        in_output_frame = 1'b0;
      end else if (out_valid !== 1'b0) begin
        protocol_errors++;
        report("out_valid is not low during reset");
      end
      quiet_clocks = 0;
    end else begin
      reset_clocks = 0;

      // Accepted input frames
      if (in_valid && in_first) begin
        expected_frames.push_back(frame_driven);
        input_time.push_back(clock_count);
        frames_started++;
      end

      // Output beats
      quiet_clocks++;
      if ($isunknown(out_valid)) begin
        unknown_errors++;
        report("out_valid is unknown");
      end else if (out_valid) begin
        quiet_clocks = 0;
        // Fields are tested one by one, because Icarus misreads $isunknown of their concatenation.
        if ($isunknown(out_first) || $isunknown(out_exponent) || $isunknown(out_index_a) || $isunknown(out_index_b)
            || $isunknown(out_a_re) || $isunknown(out_a_im) || $isunknown(out_b_re) || $isunknown(out_b_im)) begin
          unknown_errors++;
          report($sformatf("unknown on a valid beat: first %b exponent %b index %b %b a %h %h b %h %h", out_first,
                           out_exponent, out_index_a, out_index_b, out_a_re, out_a_im, out_b_re, out_b_im));
        end
        if (out_first) begin
          if (in_output_frame) begin
            protocol_errors++;
            report($sformatf("%s: out_first at beat %0d", locate(output_frame), output_beat));
          end
          if (expected_frames.size() == 0) begin
            protocol_errors++;
            report("output frame without an input frame");
            in_output_frame = 1'b0;
          end else begin
            output_frame = expected_frames.pop_front();
            latency = clock_count - input_time.pop_front();
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            if (latency != LATENCY) begin
              latency_errors++;
              report($sformatf("%s: out_first %0d clocks after in_first, expected %0d", locate(output_frame),
                               latency, LATENCY));
            end
            output_beat = 0;
            in_output_frame = 1'b1;
            for (int d = 0; d < POINTS; d++) index_seen[d] = 1'b0;
            if (int'($signed(out_exponent)) != frame_exponent[output_frame]) begin
              exponent_errors++;
              report($sformatf("%s: exponent %0d, expected %0d", locate(output_frame), $signed(out_exponent),
                               frame_exponent[output_frame]));
            end
          end
        end else if (!in_output_frame) begin
          protocol_errors++;
          report("valid output beat outside a frame");
        end
        if (in_output_frame) begin
          check_point(out_index_a, out_a_re, out_a_im);
          check_point(out_index_b, out_b_re, out_b_im);
          output_beat++;
          if (output_beat == BEATS) begin
            in_output_frame = 1'b0;
            frames_checked++;
          end
        end
      end else if (in_output_frame) begin
        protocol_errors++;
        report($sformatf("%s: out_valid low at beat %0d", locate(output_frame), output_beat));
        in_output_frame = 1'b0;
      end
      if (expected_frames.size() == 0 && !in_output_frame) quiet_clocks = 0;
    end
  end

  // End of run
  initial begin
    int errors, missing;
    wait (traffic_done);
    while ((expected_frames.size() > 0 || in_output_frame) && !timed_out) begin
      @(posedge clk);
      if (quiet_clocks > TIMEOUT_CLOCKS) timed_out = 1'b1;
    end

    // Late beats after the last frame count as extra outputs
    repeat (2 * BEATS) @(posedge clk);
    missing = expected_frames.size() + (in_output_frame ? 1 : 0);
    errors = value_errors + exponent_errors + latency_errors + protocol_errors + unknown_errors + missing
             + int'(timed_out);
    if (frames_checked == 0) errors++;
    $display("%0d frames driven, %0d lost to %0d resets, %0d checked, %0d values, latency %0d to %0d clocks",
             frame_exponent.size(), frames_aborted, reset_count + 1, frames_checked, values_checked,
             latency_min, latency_max);
    if (errors == 0) begin
      $display("PASS tb-unit-ifft: %0d frames, %0d values checked", frames_checked, values_checked);
      $finish;
    end else begin
      $display("FAIL tb-unit-ifft: %s, %s",
               $sformatf("%0d value mismatches, %0d exponent mismatches, %0d latency errors", value_errors,
                         exponent_errors, latency_errors),
               $sformatf("%0d protocol errors, %0d unknown, %0d frames missing, %0d time-out, %0d of %0d frames checked",
                         protocol_errors, unknown_errors, missing, timed_out, frames_checked,
                         frames_started - frames_aborted));
      $fatal(1, "ifft256 does not match the model");
    end
  end

  // Watchdog in case the checker stalls
  initial begin
    wait (vectors_ready);
    #(8 * (4 * BEATS * frame_exponent.size() + 100000));
    $display("FAIL tb-unit-ifft: time-out at clock %0d, %0d of %0d started frames checked", clock_count,
             frames_checked, frames_started - frames_aborted);
    $fatal(1, "time-out");
  end

endmodule
