// Output stage from filter samples to the DAC pins through the ECP5 gearing models, against the model's dac.txt.
// +cases=LIST names the scenarios, one "name directory" a line, and the directed checks run after them.
`timescale 1ns / 1ps

module dac_output_tb #(parameter int P = 2);

  localparam int     LIVE_SAMPLE = 1408;
  localparam int     RESET_CLOCKS = 20;
  localparam realtime SETTING_TIME = 1us;
  // mute_request passes two flops and the output register, and the gearing adds two dac_slow clocks
  localparam realtime MUTE_TIME = 5 * 8ns + 1ns;
  localparam realtime SYN_HALF_PERIOD = P == 2 ? 4ns : 6ns;
  localparam longint SAMPLE_LIMIT = 1 << 25;

  localparam int SOURCE_IDLE = 0, SOURCE_VECTORS = 1, SOURCE_INDEXED = 2, SOURCE_CLIP = 3;
  localparam logic [1:0] MODE_COMB = 2'd0, MODE_PATTERN = 2'd2, MODE_MUTE = 2'd3;
  localparam logic [1:0] PATTERN_RAMP = 2'd0, PATTERN_ALTERNATING = 2'd1, PATTERN_FIXED = 2'd2;

  typedef struct packed {
    logic        request_mute;
    logic [1:0]  mode;
    logic        offset_binary;
    logic [1:0]  pattern;
    logic [15:0] gain;
    logic [13:0] test_i, test_q;
  } settings_t;

  localparam settings_t REGISTER_RESET = {1'b0, MODE_COMB, 1'b0, PATTERN_RAMP, 16'd4096, 14'd0, 14'd0};

  // Clocks as the top level makes them
  logic clk_250 = 1'b0;
  logic syn_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic [1:0] dac_edge_clk;
  logic dac_slow_clk;

  always #2ns clk_250 = ~clk_250;
  initial begin
    #1.3ns;
    forever #(SYN_HALF_PERIOD) syn_clk = ~syn_clk;
  end
  initial begin
    #0.7ns;
    forever #8ns ctrl_clk = ~ctrl_clk;
  end

  ECLKSYNCB bank6_edge (.ECLKI(clk_250), .STOP(1'b0), .ECLKO(dac_edge_clk[0]));
  ECLKSYNCB bank7_edge (.ECLKI(clk_250), .STOP(1'b0), .ECLKO(dac_edge_clk[1]));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(dac_edge_clk[0]), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(dac_slow_clk));

  // Unit
  logic               syn_rst = 1'b1, ctrl_rst = 1'b1, dac_slow_rst = 1'b1;
  logic               samp_valid = 1'b0, samp_live = 1'b0;
  logic [P-1:0][25:0] samp_re = '0, samp_im = '0;
  logic [1:0]         ctrl_mode = MODE_COMB;
  logic               ctrl_offset_binary = 1'b0;
  logic [1:0]         ctrl_pattern = '0;
  logic [15:0]        ctrl_gain = 16'd4096;
  logic [13:0]        ctrl_test_i = '0, ctrl_test_q = '0;
  logic               ctrl_clip_clear = 1'b0;
  logic [31:0]        ctrl_clip_count;
  logic               ctrl_muted;
  logic [15:0]        ctrl_underflow_count;
  logic               mute_request = 1'b0;
  logic [13:0]        dac_data;
  logic               dac_clock;

  // The single-tone settings stay at zero and mute_request drives the asynchronous mute. The top level
  // resets the gearing with every dac_slow reset, which this bench does without stopping the edge clock.
  dac_output #(.P(P), .EDGE_SELECT(15'h007f)) dut (
    .*, .ctrl_single_freq(32'd0), .ctrl_single_amp(16'd0), .ctrl_single_iq(32'd0), .mute_async(mute_request),
    .gearing_reset(dac_slow_rst), .snap_valid(), .snap_i(), .snap_q()
  );

  localparam string BENCH = "tb-unit-output";
  localparam string RUN_KIND = "tests";

  `include "unit_bench.svh"

  // Output arithmetic and pin coding
  function automatic longint scaled(longint y, int gain);
    return (y * gain + 32768) >>> 16;
  endfunction

  function automatic int comb_word(longint y, int gain);
    longint w = scaled(y, gain);
    return w > 8191 ? 8191 : w < -8192 ? -8192 : int'(w);
  endfunction

  function automatic bit clipped(longint re, longint im, int gain);
    return comb_word(re, gain) != scaled(re, gain) || comb_word(im, gain) != scaled(im, gain);
  endfunction

  function automatic int pin_pair(int i_word, int q_word, bit offset_binary);
    int flip = offset_binary ? 14'h2000 : 0;
    return (((i_word & 14'h3fff) ^ flip) << 14) | ((q_word & 14'h3fff) ^ flip);
  endfunction

  function automatic string show(int pair);
    return $sformatf("%04h %04h", 14'(pair >> 14), 14'(pair));
  endfunction

  // Sample stream on syn_clk
  int     source_kind = SOURCE_IDLE;
  longint source_end = 0;
  longint source_sample = 0;
  int     syn_hold = RESET_CLOCKS;
  int     vector_re[$], vector_im[$];
  bit     idle_unknown = 0;

  // A live word of the indexed stream tells its sample apart from the 3999 around it, under either
  // gain, so that a dropped, repeated or mixed-up sample cannot pass. Every 97th I word clips.
  function automatic longint stream_re(int kind, longint n);
    int m = int'(n % 4000);
    if (kind == SOURCE_VECTORS) return vector_re[n];
    if (kind == SOURCE_INDEXED) return n % 97 == 0 ? 16 * 9000 : 16 * (1 + m);
    if (kind != SOURCE_CLIP) return 0;
    case (n % 8)
      0: return 8191;
      1: return 8192;
      2: return 100;
      3: return SAMPLE_LIMIT - 1;
      4: return -8192;
      5: return 1 + m;
      6: return -8193;
      default: return -SAMPLE_LIMIT;
    endcase
  endfunction

  function automatic longint stream_im(int kind, longint n);
    int m = int'(n % 4000);
    if (kind == SOURCE_VECTORS) return vector_im[n];
    if (kind == SOURCE_INDEXED) return -16 * (1 + (3 * m + 1) % 4000);
    if (kind != SOURCE_CLIP) return 0;
    case (n % 8)
      0: return -8192;
      1: return 0;
      2: return -8193;
      3: return -SAMPLE_LIMIT;
      4: return 8191;
      5: return -1 - m;
      6: return 8192;
      default: return SAMPLE_LIMIT - 1;
    endcase
  endfunction

  // Samples before 1408 carry loud values that the output stage must mute, except those that share a
  // beat with sample 1408, which the filter sends as zero.
  task automatic drive_stream();
    logic [P-1:0][25:0] re_word, im_word;
    longint n, re, im;
    bit live;
    live = source_sample + P - 1 >= LIVE_SAMPLE;
    for (int l = 0; l < P; l++) begin
      n = source_sample + l;
      re = stream_re(source_kind, n);
      im = stream_im(source_kind, n);
      if (n < LIVE_SAMPLE && source_kind != SOURCE_VECTORS) begin
        re = live ? 0 : 16 * (5000 + n % 1000);
        im = live ? 0 : -16 * 6000;
      end
      re_word[l] = 26'(re);
      im_word[l] = 26'(im);
    end
    samp_valid <= 1'b1;
    samp_live <= live;
    samp_re <= re_word;
    samp_im <= im_word;
    source_sample += P;
  endtask

  task automatic drive_nothing();
    samp_valid <= 1'b0;
    samp_live <= idle_unknown ? 1'bx : 1'($urandom);
    samp_re <= idle_unknown ? 'x : {P{26'($urandom)}};
    samp_im <= idle_unknown ? 'x : {P{26'($urandom)}};
  endtask

  // syn_rst is asserted between edges by the test and released here, on the edge that also puts the
  // first beat of the new stream on the inputs.
  always @(posedge syn_clk) begin
    if (syn_hold > 0) begin
      syn_hold--;
      source_sample = 0;
      if (syn_hold == 0) syn_rst <= 1'b0;
    end
    if (syn_hold == 0 && source_kind != SOURCE_IDLE && source_sample < source_end) drive_stream();
    else drive_nothing();
  end

  task automatic reset_syn();
    #0.3ns;
    syn_rst = 1'b1;
    syn_hold = RESET_CLOCKS;
  endtask

  // Pins, one sample per dac_clock period
  bit      capture_on = 0;
  realtime capture_time[$];
  int      capture_pair[$];
  logic [13:0] rising_word;
  realtime rising_time;

  always @(posedge dac_clock) begin
    #0.5ns;
    rising_word = dac_data;
    rising_time = $realtime;
  end

  always @(negedge dac_clock) begin
    #0.5ns;
    if (capture_on) begin
      if ($isunknown(rising_word) || $isunknown(dac_data))
        report(UNKNOWN, $sformatf("unknown pins %b %b at %0t", rising_word, dac_data, rising_time));
      capture_time.push_back(rising_time);
      capture_pair.push_back(int'({rising_word, dac_data}));
    end
  end

  always @(posedge clk_250) begin
    if (capture_on && $isunknown(dac_clock))
      report(UNKNOWN, $sformatf("unknown dac_clock at %0t", $realtime));
  end

  // Control registers
  task automatic write_settings(settings_t settings);
    @(posedge ctrl_clk);
    put_settings(settings);
  endtask

  task automatic put_settings(settings_t settings);
    ctrl_mode <= settings.mode;
    ctrl_offset_binary <= settings.offset_binary;
    ctrl_pattern <= settings.pattern;
    ctrl_gain <= settings.gain;
    ctrl_test_i <= settings.test_i;
    ctrl_test_q <= settings.test_q;
  endtask

  task automatic clear_clips();
    @(posedge ctrl_clk);
    ctrl_clip_clear <= 1'b1;
    @(posedge ctrl_clk);
    ctrl_clip_clear <= 1'b0;
  endtask

  task automatic check_clip_count(longint expected, string when);
    #2us;
    if (ctrl_clip_count !== 32'(expected))
      report(OTHER_ERROR, $sformatf("CLIP_COUNT %0d %s, expected %0d", ctrl_clip_count, when, expected));
  endtask

  // Every domain in reset, settings written, then the resets released, the pins captured and the
  // stream started once the settings have crossed.
  task automatic start_test(string name, settings_t settings, int kind, longint samples);
    case_name = name;
    capture_on = 0;
    capture_time.delete();
    capture_pair.delete();
    source_kind = SOURCE_IDLE;
    mute_request = 1'b0;
    #0.3ns;
    {syn_rst, ctrl_rst, dac_slow_rst} = '1;
    syn_hold = RESET_CLOCKS;
    write_settings(settings);
    repeat (RESET_CLOCKS) @(posedge ctrl_clk);
    ctrl_rst <= 1'b0;
    repeat (RESET_CLOCKS) @(posedge dac_slow_clk);
    dac_slow_rst <= 1'b0;
    #2us;
    capture_on = 1;
    source_end = samples;
    reset_syn();
    source_kind = kind;
    runs_done++;
  endtask

  task automatic wait_samples(longint count, realtime limit);
    realtime deadline = $realtime + limit;
    while (capture_pair.size() < count && $realtime < deadline) @(posedge dac_slow_clk);
    if (capture_pair.size() < count)
      report(OTHER_ERROR, $sformatf("timed out with %0d of %0d samples at the pins", capture_pair.size(),
                                    count));
  endtask

  function automatic int first_unmuted(int start, bit offset_binary);
    for (int c = start; c < capture_pair.size(); c++)
      if (capture_pair[c] != pin_pair(0, 0, offset_binary)) return c;
    return -1;
  endfunction

  // Settings in force over time. A change is seen first on a whole sample, no earlier than its write
  // and no later than its deadline. An optional setting may be passed over by the next one. The queue
  // holds plain vectors, because Icarus has no queues of structs.
  typedef logic [$bits(settings_t) - 1:0] settings_word_t;

  settings_word_t epoch_settings[$];
  realtime        epoch_start[$], epoch_deadline[$];
  bit             epoch_optional[$];

  function automatic void add_epoch(settings_t settings, realtime start, realtime deadline, bit optional);
    epoch_settings.push_back(settings);
    epoch_start.push_back(start);
    epoch_deadline.push_back(deadline);
    epoch_optional.push_back(optional);
  endfunction

  function automatic int expected_pair(settings_t settings, int kind, longint n, int k);
    int i_word, q_word;
    i_word = 0;
    q_word = 0;
    if (settings.request_mute || settings.mode == MODE_MUTE) begin
      i_word = 0;
    end else if (settings.mode == MODE_PATTERN) begin
      case (settings.pattern)
        PATTERN_RAMP: begin
          i_word = k;
          q_word = ~k;
        end
        PATTERN_ALTERNATING: begin
          i_word = k % 2 == 0 ? 14'h2aaa : 14'h1555;
          q_word = ~i_word;
        end
        default: begin
          i_word = settings.test_i;
          q_word = settings.test_q;
        end
      endcase
    end else if (n >= LIVE_SAMPLE) begin
      i_word = comb_word(stream_re(kind, n), settings.gain);
      q_word = comb_word(stream_im(kind, n), settings.gain);
    end
    return pin_pair(i_word, q_word, settings.offset_binary);
  endfunction

  // Captures first to last hold stream samples n0 onwards, matched against the epochs in order. A ramp
  // that does not start from 0 is reported once and then followed from where it started.
  function automatic void check_epochs(int first, int last, longint n0, int kind);
    settings_t settings;
    int current_epoch, k, pair, next, start;
    bit late_reported;
    longint n;
    current_epoch = 0;
    k = 0;
    late_reported = 0;
    for (int c = first; c <= last; c++) begin
      n = n0 + c - first;
      pair = capture_pair[c];
      next = -1;
      for (int e = current_epoch + 1; e < epoch_settings.size(); e++) begin
        settings = epoch_settings[e];
        start = 0;
        if (settings.mode == MODE_PATTERN && settings.pattern == PATTERN_RAMP)
          start = ((pair >> 14) ^ (settings.offset_binary ? 14'h2000 : 0)) & 14'h3fff;
        if (capture_time[c] >= epoch_start[e] && pair == expected_pair(epoch_settings[e], kind, n, start)
            && pair != expected_pair(epoch_settings[current_epoch], kind, n, k)) begin
          next = e;
          break;
        end
        if (!epoch_optional[e]) break;
      end
      if (next >= 0) begin
        if (capture_time[c] > epoch_deadline[next])
          report(OTHER_ERROR, $sformatf("setting %0d first seen at %0t, after its deadline %0t", next,
                                        capture_time[c], epoch_deadline[next]));
        if (start != 0)
          report(OTHER_ERROR, $sformatf("ramp starts with I = %0d at %0t, not 0", start, capture_time[c]));
        current_epoch = next;
        k = start;
        late_reported = 0;
      end else if (pair != expected_pair(epoch_settings[current_epoch], kind, n, k)) begin
        report(MISMATCH, $sformatf("mismatch at sample %0d (pins %0t), setting %0d: expected %s, got %s", n,
                                   capture_time[c], current_epoch,
                                   show(expected_pair(epoch_settings[current_epoch], kind, n, k)), show(pair)));
      end
      k++;
      samples_checked++;
      for (int e = current_epoch + 1; e < epoch_settings.size() && !late_reported; e++) begin
        if (!epoch_optional[e] && capture_time[c] > epoch_deadline[e]) begin
          report(OTHER_ERROR, $sformatf("setting %0d not applied by %0t", e, epoch_deadline[e]));
          late_reported = 1;
        end
        if (!epoch_optional[e]) break;
      end
    end
    if (current_epoch != epoch_settings.size() - 1)
      report(OTHER_ERROR, $sformatf("ended in setting %0d of %0d", current_epoch, epoch_settings.size() - 1));
    clear_epochs();
  endfunction

  function automatic void clear_epochs();
    epoch_settings.delete();
    epoch_start.delete();
    epoch_deadline.delete();
    epoch_optional.delete();
  endfunction

  // Every capture before the first word away from mid-scale is muted, and that word must be sample
  // 1408. The captures from there to last (or to the end) are checked against the epochs.
  function automatic int check_live_stream(int last, int kind, bit offset_binary);
    int first = first_unmuted(0, offset_binary);
    if (last < 0) last = capture_pair.size() - 1;
    if (first < LIVE_SAMPLE || first > last) begin
      report(OTHER_ERROR, $sformatf("first word away from mid-scale at capture %0d", first));
      clear_epochs();
      return -1;
    end
    check_epochs(first, last, LIVE_SAMPLE, kind);
    return first;
  endfunction

  function automatic int last_before(realtime limit);
    int c = capture_time.size() - 1;
    while (c >= 0 && capture_time[c] >= limit) c--;
    return c;
  endfunction

  // Model vectors of one scenario
  int dac_i[$], dac_q[$];

  task automatic run_case(string name, string directory);
    int fd, line_number, fields, address, data, samples, first_nonzero, first, clips;
    string line, operation;
    settings_t settings;

    case_name = name;
    dac_i.delete();
    dac_q.delete();
    settings = REGISTER_RESET;
    vector_re.delete();
    vector_im.delete();

    fd = $fopen({directory, "/host.txt"}, "r");
    if (fd == 0) fail_now({"cannot open ", directory, "/host.txt"});
    while ($fgets(line, fd) != 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      fields = $sscanf(line, "%s %d %d", operation, address, data);
      if (operation == "commit") break;
      if (operation != "write" || fields != 3) fail_now({"host.txt: cannot read \"", header_of(line), "\""});
      if (address == 2) {settings.pattern, settings.offset_binary, settings.mode} = {data[5:4], data[2:0]};
      if (address == 3) settings.gain = data[15:0];
      if (address == 4) {settings.test_q, settings.test_i} = {data[29:16], data[13:0]};
    end
    $fclose(fd);
    if (settings.mode == 2'd1) fail_now("the single-tone generator is not part of the output stage");

    fd = $fopen({directory, "/filter.txt"}, "r");
    if (fd == 0) fail_now({"cannot open ", directory, "/filter.txt"});
    if ($fgets(line, fd) == 0 || header_of(line) != "# n re im live") fail_now("filter.txt: wrong header");
    line_number = 1;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (!parse_row(line) || row.size() != 4 || row[0] != vector_re.size() || row[1] < -SAMPLE_LIMIT
          || row[1] >= SAMPLE_LIMIT || row[2] < -SAMPLE_LIMIT || row[2] >= SAMPLE_LIMIT
          || row[3] != (row[0] >= LIVE_SAMPLE))
        fail_now($sformatf("filter.txt line %0d: not a sample \"%s\"", line_number, header_of(line)));
      vector_re.push_back(int'(row[1]));
      vector_im.push_back(int'(row[2]));
    end
    $fclose(fd);

    fd = $fopen({directory, "/dac.txt"}, "r");
    if (fd == 0) fail_now({"cannot open ", directory, "/dac.txt"});
    if ($fgets(line, fd) == 0 || header_of(line) != "# n I Q clip") fail_now("dac.txt: wrong header");
    if ($fgets(line, fd) == 0 || $sscanf(line, "# samples %d first_nonzero %d", samples, first_nonzero) != 2)
      fail_now("dac.txt: no sample count");
    line_number = 2;
    clips = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (!parse_row(line) || row.size() != 4 || row[0] != dac_i.size() || row[1] < -8192 || row[1] > 8191
          || row[2] < -8192 || row[2] > 8191 || (row[3] != 0 && row[3] != 1))
        fail_now($sformatf("dac.txt line %0d: not a word pair \"%s\"", line_number, header_of(line)));
      dac_i.push_back(int'(row[1]));
      dac_q.push_back(int'(row[2]));
      clips += int'(row[3]);
    end
    $fclose(fd);
    if (dac_i.size() != samples || samples != vector_re.size() || samples == 0
        || first_nonzero >= samples || (first_nonzero >= 0 && dac_i[first_nonzero] == 0
                                        && dac_q[first_nonzero] == 0))
      fail_now($sformatf("%0d DAC words and %0d filter samples, first non-zero %0d", dac_i.size(),
                         vector_re.size(), first_nonzero));

    // Pins are aligned at the first word away from mid-scale, which no sample may precede.
    start_test(name, settings, SOURCE_VECTORS, samples);
    wait_samples(samples + 1000, (samples + 2000) * 4ns);
    first = first_unmuted(0, settings.offset_binary);
    if (first_nonzero < 0) begin
      if (first >= 0)
        report(MISMATCH, $sformatf("pins leave mid-scale at capture %0d: %s", first,
                                   show(capture_pair[first])));
    end else if (first < first_nonzero) begin
      report(OTHER_ERROR, $sformatf("first word away from mid-scale at capture %0d, sample %0d in the model",
                                    first, first_nonzero));
    end else begin
      for (int n = first_nonzero; n < samples; n++) begin
        if (first + n - first_nonzero >= capture_pair.size()) begin
          report(OTHER_ERROR, $sformatf("only %0d of %0d samples reached the pins", n - first_nonzero,
                                        samples - first_nonzero));
          break;
        end
        if (capture_pair[first + n - first_nonzero] != pin_pair(dac_i[n], dac_q[n], settings.offset_binary))
          report(MISMATCH, $sformatf("mismatch at sample %0d: expected %s, got %s", n,
                                     show(pin_pair(dac_i[n], dac_q[n], settings.offset_binary)),
                                     show(capture_pair[first + n - first_nonzero])));
        samples_checked++;
      end
    end

    check_clip_count(clips, "after the stream");
    clear_clips();
    check_clip_count(0, "after a clear");
  endtask

  // Directed checks
  task automatic change_settings(settings_t settings);
    write_settings(settings);
    add_epoch(settings, $realtime, $realtime + SETTING_TIME, 0);
    #2us;
  endtask

  task automatic check_muted(bit expected, string when);
    if (ctrl_muted !== expected) report(OTHER_ERROR, $sformatf("STATUS muted is %b %s", ctrl_muted, when));
  endtask

  task automatic check_settings();
    settings_t settings, restored;
    realtime t;

    settings = REGISTER_RESET;
    settings.offset_binary = 1;
    start_test("settings", settings, SOURCE_INDEXED, 64'd1 << 40);
    add_epoch(settings, 0, 0, 0);
    #3us;
    check_muted(1, "before output frame 11");
    #7us;
    check_muted(0, "on the live comb");

    settings.gain = 16'd8192;
    change_settings(settings);
    settings.offset_binary = 0;
    change_settings(settings);
    settings.mode = MODE_PATTERN;
    settings.pattern = PATTERN_RAMP;
    change_settings(settings);
    settings.pattern = PATTERN_ALTERNATING;
    change_settings(settings);
    settings.pattern = PATTERN_FIXED;
    settings.test_i = 14'h0123;
    settings.test_q = 14'h3456;
    change_settings(settings);
    settings.offset_binary = 1;
    change_settings(settings);
    settings.mode = MODE_MUTE;
    change_settings(settings);
    check_muted(1, "in mute mode");
    settings = REGISTER_RESET;
    change_settings(settings);

    // mute_request is asynchronous, so it is raised between clock edges
    #1.37ns;
    restored = settings;
    settings.request_mute = 1;
    mute_request = 1'b1;
    t = $realtime;
    add_epoch(settings, t, t + MUTE_TIME, 0);
    #2us;
    check_muted(1, "under mute_request");
    mute_request = 1'b0;
    add_epoch(restored, $realtime, $realtime + SETTING_TIME, 0);
    #2us;
    check_muted(0, "after mute_request");

    capture_on = 0;
    void'(check_live_stream(-1, SOURCE_INDEXED, 1));
  endtask

  task automatic check_clips();
    settings_t settings;
    int first, clips;
    longint samples = LIVE_SAMPLE + 1000;

    settings = REGISTER_RESET;
    settings.gain = 16'hffff;
    start_test("clips", settings, SOURCE_CLIP, samples);
    add_epoch(settings, 0, 0, 0);
    wait_samples(samples + 500, samples * 4ns + 4us);
    first = first_unmuted(0, 0);
    void'(check_live_stream(first + int'(samples) - LIVE_SAMPLE - 1, SOURCE_CLIP, 0));

    clips = 0;
    for (longint n = LIVE_SAMPLE; n < samples; n++)
      clips += int'(clipped(stream_re(SOURCE_CLIP, n), stream_im(SOURCE_CLIP, n), settings.gain));
    check_clip_count(clips, "after the clip stream");
    clear_clips();
    check_clip_count(0, "after a clear");
  endtask

  // A synthesis reset alone restarts the stream. The words in flight may still leave, then the pins
  // stay at mid-scale until sample 1408 of the new stream, from which every word is checked again.
  task automatic check_syn_reset();
    settings_t settings;
    realtime reset_time;
    int first, last_old, restart, c;
    longint n;

    settings = REGISTER_RESET;
    start_test("syn reset", settings, SOURCE_INDEXED, 64'd1 << 40);
    #9us;
    reset_time = $realtime;
    reset_syn();
    #9us;
    capture_on = 0;

    last_old = last_before(reset_time);
    add_epoch(settings, 0, 0, 0);
    first = check_live_stream(last_old, SOURCE_INDEXED, 0);
    if (first < 0) return;

    c = last_old + 1;
    n = LIVE_SAMPLE + last_old + 1 - first;
    while (c < capture_pair.size() && capture_pair[c] == expected_pair(settings, SOURCE_INDEXED, n, 0)) begin
      if (capture_time[c] > reset_time + SETTING_TIME)
        report(OTHER_ERROR, $sformatf("old stream still at the pins at %0t", capture_time[c]));
      c++;
      n++;
    end
    restart = first_unmuted(c, 0);
    if (restart < 0) begin
      report(OTHER_ERROR, "the stream did not return after the reset");
    end else begin
      add_epoch(settings, 0, 0, 0);
      check_epochs(restart, capture_pair.size() - 1, LIVE_SAMPLE, SOURCE_INDEXED);
    end
  endtask

  // A dac_slow reset alone drops what the FIFO held and keeps mid-scale until the stream returns,
  // later but with the same words. The clip count restarts from zero.
  task automatic check_dac_reset();
    settings_t settings;
    realtime reset_time;
    int first, last_old, restart, clips;
    longint n, resumed, stream_samples;

    settings = REGISTER_RESET;
    settings.offset_binary = 1;
    stream_samples = 5000;
    start_test("dac_slow reset", settings, SOURCE_INDEXED, stream_samples);
    #10us;
    if (ctrl_clip_count == 0) report(OTHER_ERROR, "no clips counted before the reset");
    @(posedge dac_slow_clk);
    #1.1ns;
    reset_time = $realtime;
    dac_slow_rst = 1'b1;
    repeat (RESET_CLOCKS) @(posedge dac_slow_clk);
    dac_slow_rst <= 1'b0;
    #12us;
    capture_on = 0;

    // The reset is asynchronous and may cut the sample whose Q word was leaving, so that one is not checked.
    last_old = last_before(reset_time - 2ns);
    add_epoch(settings, 0, 0, 0);
    first = check_live_stream(last_old, SOURCE_INDEXED, 1);
    if (first < 0) return;

    resumed = -1;
    n = LIVE_SAMPLE + last_old - first;
    for (restart = last_before(reset_time) + 1; restart < capture_pair.size() && resumed < 0; restart++) begin
      if (capture_pair[restart] == pin_pair(0, 0, 1)) continue;
      for (longint candidate = n + 1; candidate < n + 4000 && resumed < 0; candidate++)
        if (capture_pair[restart] == expected_pair(settings, SOURCE_INDEXED, candidate, 0)) resumed = candidate;
      if (resumed < 0)
        report(MISMATCH, $sformatf("pins at %0t after the reset show %s, neither mid-scale nor a later sample",
                                   capture_time[restart], show(capture_pair[restart])));
    end
    restart--;
    if (resumed < 0) begin
      report(OTHER_ERROR, "the stream did not return after the reset");
      return;
    end
    if (restart + int'(stream_samples - resumed) > capture_pair.size()) begin
      report(OTHER_ERROR, $sformatf("the stream ended with %0d samples missing at the pins",
                                    restart + int'(stream_samples - resumed) - capture_pair.size()));
      return;
    end
    add_epoch(settings, 0, 0, 0);
    check_epochs(restart, restart + int'(stream_samples - resumed) - 1, resumed, SOURCE_INDEXED);
    for (int c = restart + int'(stream_samples - resumed); c < capture_pair.size(); c++)
      if (capture_pair[c] != pin_pair(0, 0, 1))
        report(MISMATCH, $sformatf("capture %0d after the stream ended is %s", c, show(capture_pair[c])));

    clips = 0;
    for (n = resumed; n < stream_samples; n++)
      clips += int'(clipped(stream_re(SOURCE_INDEXED, n), stream_im(SOURCE_INDEXED, n), settings.gain));
    check_clip_count(clips, "after the dac_slow reset");
  endtask

  // A ctrl reset alone returns the registers to their reset values, which must reach the pins. A write
  // in the first clock after the second reset may take the place of the reset values.
  task automatic check_ctrl_reset();
    settings_t settings;

    settings = REGISTER_RESET;
    settings.gain = 16'd8192;
    settings.offset_binary = 1;
    start_test("ctrl reset", settings, SOURCE_INDEXED, 64'd1 << 40);
    add_epoch(settings, 0, 0, 0);
    #10us;

    #2.9ns;
    ctrl_rst = 1'b1;
    write_settings(REGISTER_RESET);
    add_epoch(REGISTER_RESET, $realtime, 0, 0);
    repeat (RESET_CLOCKS) @(posedge ctrl_clk);
    ctrl_rst <= 1'b0;
    epoch_deadline[epoch_deadline.size() - 1] = $realtime + SETTING_TIME;
    #3us;

    settings = REGISTER_RESET;
    settings.gain = 16'd12288;
    #2.9ns;
    ctrl_rst = 1'b1;
    write_settings(REGISTER_RESET);
    add_epoch(REGISTER_RESET, $realtime, $realtime + SETTING_TIME, 1);
    repeat (RESET_CLOCKS - 1) @(posedge ctrl_clk);
    ctrl_rst <= 1'b0;
    put_settings(settings);
    add_epoch(settings, $realtime, $realtime + SETTING_TIME, 0);
    #3us;
    capture_on = 0;
    void'(check_live_stream(-1, SOURCE_INDEXED, 1));
  endtask

  initial begin
    string list_path, line, name, directory;
    int list;

    idle_unknown = $test$plusargs("idle_unknown");
    if ($bits(dut.samp_re) != P * 26 || $bits(dut.samp_im) != P * 26)
      fail_now($sformatf("samp_re and samp_im have %0d bits, not P x 26", $bits(dut.samp_re)));
    if ($value$plusargs("cases=%s", list_path)) begin
      list = $fopen(list_path, "r");
      if (list == 0) fail_now({"cannot open ", list_path});
      while ($fgets(line, list) != 0) begin
        if ($sscanf(line, "%s %s", name, directory) != 2) fail_now({"cannot read case line ", line});
        run_case(name, directory);
      end
      $fclose(list);
    end
    if (!$test$plusargs("no_directed")) begin
      check_settings();
      check_clips();
      check_syn_reset();
      check_dac_reset();
      check_ctrl_reset();
    end
    if (runs_done == 0) fail_now("nothing was run");

    case_name = "end";
    give_verdict();
  end

endmodule
