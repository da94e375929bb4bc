// Directed tests around a reference loss, with their own checks

localparam realtime FRAME_PERIOD = 512ns;

// Start of frame f of the synthesis run in progress, from the syn_rst probe
function automatic realtime frame_start(input longint frame);
  return origins[origins.size() - 1] + frame * FRAME_PERIOD;
endfunction

task automatic sync_edge();
  flux_sync = 1'b1;
  #(sync_width_ns * 1ns);
  flux_sync = 1'b0;
endtask

// Polls COMMIT_STATUS and COMMIT_FRAME until busy clears, then checks the
// generation and the landing frame.
task automatic expect_landing(input string name, input logic [7:0] generation, input logic [31:0] frame,
                              input realtime limit);
  words_t data;
  logic [31:0] status = 32'h1;
  logic [31:0] landed = 32'hFFFF_FFFF;
  realtime deadline = $realtime + limit;
  while (status[0] !== 1'b0 && $realtime < deadline) begin
    host.read(REG_COMMIT_STATUS, 2, data);
    if (data.size() != 2) break;
    status = data[0];
    landed = data[1];
  end
  $display("%t %s: generation %0d, COMMIT_FRAME %0d, status %08h", $realtime, name, status[15:8], landed, status);
  if (!host.check(status[0] === 1'b0, $sformatf("%s never finished", name))) return;
  void'(host.check(status[15:8] === generation,
                   $sformatf("%s: generation %0d, expected %0d", name, status[15:8], generation)));
  void'(host.check(landed === frame, $sformatf("%s: COMMIT_FRAME %0d, expected %0d", name, landed, frame)));
  void'(host.check(status[1] === 1'b0, $sformatf("%s was reported late", name)));
endtask

// Commit generation across a restart

localparam realtime LOSS_LENGTH = 8us;
localparam realtime SYNC_AFTER_RETURN = 30us;

task automatic restart_generation_test();
  // Placements of the reference stop against frame fb, in frames. The PLL
  // model drops its lock at once, so the synthesis reset follows the stop
  // within about 30 ns, and the sweep puts it before the superframe that
  // holds fb, inside it and after it at both grades.
  real placements[9] = '{-4.0, -3.0, -2.0, -1.0, 0.0, 1.0, 2.0, 3.0, 4.0};
  int placed[3];
  string placement_names[3] = '{"before", "inside", "after"};
  logic [31:0] frame_count;
  logic [31:0] status;

  fork
    watch_frame_origin();
  join_none
  wait (frame_origin >= 0);
  wait_for_link();
  if (host.failures != 0) return;
  host.expect_words(REG_ID, '{ID_VALUE}, "ID");
  host.write(tone_address(0, 2), '{32'd12000, 32'd0, 32'd1});

  foreach (placements[k]) begin
    logic [7:0] first;
    logic [7:0] expected;
    longint fb;
    realtime stopped;
    realtime reset_rise;
    realtime landing_start;
    int runs;
    int placement;
    string name;

    host.read_word(REG_COMMIT_STATUS, status);
    first = status[15:8];
    void'(host.check(status[0] === 1'b0, $sformatf("COMMIT_STATUS busy before placement %0d", k)));

    // commit A
    host.write_word(tone_address(0), 32'h0300_0000 + 32'(k) * 32'h0001_0000);
    host.read_word(REG_FRAME_COUNT, frame_count);
    $display("%t placement %0d: commit A from generation %0d", $realtime, k, first);
    expected = first;
    timed_commit(int'(frame_count) + 30, expected);

    // commit B, then the loss
    host.write_word(tone_address(0), 32'h0380_0000 + 32'(k) * 32'h0001_0000);
    host.read_word(REG_FRAME_COUNT, frame_count);
    fb = longint'(frame_count) + 60;
    host.write_word(REG_COMMIT, 32'h8000_0000 | 32'(fb));
    stopped = frame_start(fb) + placements[k] * FRAME_PERIOD;
    landing_start = frame_start(fb);
    if (!host.check(stopped > $realtime, $sformatf("placement %0d: frame %0d is too close", k, fb))) return;
    runs = origins.size();
    #(stopped - $realtime);
    reference_running = 1'b0;
    @(posedge dut.syn_rst);
    reset_rise = $realtime;
    #(stopped + LOSS_LENGTH - $realtime);
    reference_running = 1'b1;
    #SYNC_AFTER_RETURN;
    sync_edge();
    wait (origins.size() > runs);

    // The reset is placed against the superframe that holds fb, which fb
    // starts because it is a multiple of P.
    if (reset_rise < landing_start) placement = 0;
    else if (reset_rise < landing_start + P * FRAME_PERIOD) placement = 1;
    else placement = 2;
    placed[placement]++;
    name = $sformatf("commit B of placement %0d (stop %0.1f frames from fb, reset %0d ns later and %s its superframe)",
                     k, placements[k], int'((reset_rise - stopped) / 1ns), placement_names[placement]);
    expect_landing(name, first + 8'd2, 32'(fb), (fb + 100) * FRAME_PERIOD);

    // commit C once the new run has passed fb
    if (frame_start(fb + 1) > $realtime) #(frame_start(fb + 1) - $realtime);
    host.write_word(tone_address(0), 32'h0340_0000 + 32'(k) * 32'h0001_0000);
    host.read_word(REG_FRAME_COUNT, frame_count);
    $display("%t placement %0d: commit C", $realtime, k);
    expected = first + 8'd2;
    timed_commit(int'(frame_count) + 40, expected);
  end

  // Every placement must have been met, or the sweep proves less than it says
  foreach (placed[i])
    void'(host.check(placed[i] > 0, $sformatf("no stop put the synthesis reset %s the landing superframe",
                                               placement_names[i])));
  summary = $sformatf(", %0d placements: reset before the landing superframe %0d, inside %0d, after %0d",
                      $size(placements), placed[0], placed[1], placed[2]);
endtask

// Output settings written during a loss

localparam realtime LOSS_WATCH = 6us;
localparam int LOSS_WATCH_WORDS = 500;

// Stops the reference, writes OUT_CONTROL after write_delay, brings the
// reference back return_delay after the reply and checks every word that the
// DAC latches from then on. The DAC clock is stopped by the time the reply
// comes, so no word is converted with the wrong format.
task automatic loss_write(input string name, input logic [31:0] control, input realtime write_delay,
                          input realtime return_delay);
  realtime stopped;
  realtime returned;
  int live = 0;
  int latched = 0;
  int wrong = 0;
  string format = control[2] ? "offset binary" : "two's complement";

  // The output must be live before the loss, or mid-scale proves nothing
  foreach (capture.stamps[i])
    if (capture.stamps[i] > $realtime - 2us && (capture.i_words[i] != 0 || capture.q_words[i] != 0)) live++;
  void'(host.check(live > 0, $sformatf("%s: only mid-scale at the pins before the loss", name)));

  stopped = $realtime;
  reference_running = 1'b0;
  #write_delay;
  host.write_word(REG_OUT_CONTROL, control);
  capture.offset_binary = control[2];
  #return_delay;
  reference_running = 1'b1;
  returned = $realtime;
  $display("%t %s: reference stopped at %0t, OUT_CONTROL %0h written, reference back", $realtime, name, stopped,
           control);
  #LOSS_WATCH;

  foreach (capture.stamps[i]) begin
    if (capture.stamps[i] <= returned) continue;
    latched++;
    if (capture.i_words[i] != 0 || capture.q_words[i] != 0) begin
      if (wrong < 5)
        $display("  %s: word %0d after the restart at %0t: I %04h Q %04h", name, latched, capture.stamps[i],
                 14'(capture.i_words[i]) ^ (control[2] ? 14'h2000 : 14'h0000),
                 14'(capture.q_words[i]) ^ (control[2] ? 14'h2000 : 14'h0000));
      wrong++;
    end
  end
  void'(host.check(latched >= LOSS_WATCH_WORDS,
                   $sformatf("%s: the DAC latched only %0d words in %0d us after the reference came back", name,
                             latched, int'(LOSS_WATCH / 1us))));
  void'(host.check(wrong == 0, $sformatf("%s: %0d of %0d words latched after the DAC clock restarted are not %s mid-scale",
                                         name, wrong, latched, format)));
endtask

// The comb comes back at the first sync edge after the relock, and is muted
// until output frame 11 of the new run.
task automatic restart_comb();
  sync_edge();
  #20us;
endtask

task automatic loss_settings_test();
  words_t tones;
  logic [31:0] status;

  wait_for_link();
  if (host.failures != 0) return;
  host.expect_words(REG_ID, '{ID_VALUE}, "ID");

  // a loud comb in offset binary
  host.write(REG_OUT_CONTROL, '{32'h4, 32'd8192});
  capture.offset_binary = 1'b1;
  for (int tone = 0; tone < 4; tone++)
    tones = {tones, 32'h0100_0000 + 32'(tone) * 32'h1234_5678, 32'(tone) << 30, 32'd30000, 32'd0, 32'd1,
             32'd0, 32'd0, 32'd0};
  host.write(REG_TONE_BASE, tones);
  host.write_word(REG_COMMIT, 32'd0);
  status = 32'h1;
  while (status[0] !== 1'b0) host.read_word(REG_COMMIT_STATUS, status);
  capture.stamped = 1'b1;
  #20us;

  // format written during a loss
  loss_write("format written to two's complement during the loss", 32'h0, 3us, 3us);
  restart_comb();
  loss_write("format written to offset binary during the loss", 32'h4, 3us, 8us);
  restart_comb();

  // mode written during a loss, over the alternating pattern
  host.write_word(REG_OUT_CONTROL, 32'h16);
  #3us;
  loss_write("mute written over the pattern during the loss", 32'h7, 2us, 3us);
  host.write_word(REG_OUT_CONTROL, 32'h12);
  capture.offset_binary = 1'b0;
  #3us;
  loss_write("mute written over the pattern during the loss, two's complement", 32'h3, 4us, 8us);
  summary = $sformatf(", %0d DAC words captured", capture.stamps.size());
endtask
