// The output stage takes filter samples from syn to dac_slow through a
// 16-entry FIFO, which is read from half full on at two samples per clock
// (through a 3:2 gearbox at P=3). Each sample is scaled, rounded and
// saturated, and the mode picks the comb, the single-tone generator, a test
// pattern or mute. ODDRX2F cells send I and Q of both samples in every
// dac_slow clock, and mute_async clears their input register at once. After a
// dac_slow reset the stage stays in reset until ctrl has sent its settings
// again, and the DAC clock starts only with the first pair that carries them.
module dac_output #(parameter int P = 2, parameter logic [14:0] EDGE_SELECT = '0) (
  input  logic syn_clk, syn_rst,
  input  logic               samp_valid, samp_live,
  input  logic [P-1:0][25:0] samp_re, samp_im,
  input  logic ctrl_clk, ctrl_rst,
  input  logic [1:0]  ctrl_mode,
  input  logic        ctrl_offset_binary,
  input  logic [1:0]  ctrl_pattern,
  input  logic [15:0] ctrl_gain,
  input  logic [13:0] ctrl_test_i, ctrl_test_q,
  input  logic        ctrl_clip_clear,
  output logic [31:0] ctrl_clip_count,
  output logic        ctrl_muted,
  output logic [15:0] ctrl_underflow_count,
  input  logic [31:0] ctrl_single_freq,
  input  logic [15:0] ctrl_single_amp,
  input  logic [31:0] ctrl_single_iq,
  input  logic        mute_async,          // osc level
  input  logic        gearing_reset,       // asynchronous, only while the edge clocks are stopped
  input  logic dac_slow_clk, dac_slow_rst,
  input  logic [1:0]  dac_edge_clk,
  output logic [13:0] dac_data,
  output logic        dac_clock,
  output logic             snap_valid,
  output logic [1:0][13:0] snap_i, snap_q
);

  localparam logic [1:0] MODE_COMB = 2'd0, MODE_SINGLE = 2'd1, MODE_PATTERN = 2'd2;
  localparam logic [1:0] PATTERN_RAMP = 2'd0, PATTERN_ALTERNATING = 2'd1, PATTERN_FIXED = 2'd2;
  localparam int SAMPLE_WIDTH = 52;
  localparam int ENTRY_WIDTH = 2 + P * SAMPLE_WIDTH;
  localparam int SCALE_DELAY = 9;

  // Must equal SINGLE_LATENCY of single_tone. The comb path waits for the
  // generator, so that a mode change lands on one pair in both.
  localparam int SINGLE_LATENCY = 16;
  localparam int SETTINGS_LEAD = SINGLE_LATENCY > SCALE_DELAY ? SINGLE_LATENCY - SCALE_DELAY : 0;
  localparam int SINGLE_WAIT = SCALE_DELAY > SINGLE_LATENCY ? SCALE_DELAY - SINGLE_LATENCY : 0;

  if (P < 2 || P > 3) begin : unsupported
    $error("dac_output is built for P = 2 and P = 3");
  end

  // Settings as held in dac_slow, mute until the first transfer
  typedef struct packed {
    logic [1:0]  mode;
    logic        offset_binary;
    logic [1:0]  pattern;
    logic [15:0] gain;
    logic [13:0] test_i, test_q;
  } settings_t;

  typedef struct packed {
    logic [31:0] freq;
    logic [15:0] amp;
    logic [31:0] iq;
  } single_settings_t;

  // mute, two's complement, unity gain
  localparam settings_t SETTINGS_RESET = {2'd3, 1'b0, 2'd0, 16'd4096, 14'd0, 14'd0};

  settings_t        ctrl_settings, new_settings, settings;
  single_settings_t ctrl_single, single;
  logic             new_fresh, settings_fresh;
  logic        clip_clear;
  logic [31:0] clip_count;
  logic [15:0] underflow_count;

  assign ctrl_settings = {ctrl_mode, ctrl_offset_binary, ctrl_pattern, ctrl_gain, ctrl_test_i, ctrl_test_q};
  assign ctrl_single = {ctrl_single_freq, ctrl_single_amp, ctrl_single_iq};

  dac_control_crossing #(
    .SETTINGS_WIDTH($bits(single_settings_t) + $bits(settings_t)),
    .SETTINGS_RESET({$bits(single_settings_t)'(0), SETTINGS_RESET})
  ) control (
    .ctrl_clk, .ctrl_rst, .ctrl_settings({ctrl_single, ctrl_settings}), .ctrl_clip_clear, .ctrl_clip_count,
    .ctrl_underflow_count,
    .dac_clk(dac_slow_clk), .dac_rst(dac_slow_rst), .dac_settings({single, new_settings}),
    .dac_settings_fresh(new_fresh),
    .dac_clip_clear(clip_clear), .dac_clip_count(clip_count), .dac_underflow_count(underflow_count)
  );

  // The comb side takes each setting SETTINGS_LEAD clocks after the generator
  if (SETTINGS_LEAD == 0) begin : settings_now
    assign {settings, settings_fresh} = {new_settings, new_fresh};
  end else begin : settings_later
    settings_t settings_delay [SETTINGS_LEAD];
    logic      fresh_delay [SETTINGS_LEAD];

    always_ff @(posedge dac_slow_clk) begin
      settings_delay[0] <= new_settings;
      fresh_delay[0] <= new_fresh;
      for (int d = 1; d < SETTINGS_LEAD; d++) begin
        settings_delay[d] <= settings_delay[d-1];
        fresh_delay[d] <= fresh_delay[d-1];
      end
    end

    assign {settings, settings_fresh} = {settings_delay[SETTINGS_LEAD-1], fresh_delay[SETTINGS_LEAD-1]};
  end

  // Output reset. It follows dac_slow_rst at once and ends a few clocks after
  // the first settings sent since, so that those pairs leave as mid-scale in
  // the new format before any sample does.
  localparam int FRESH_HOLD = 4;

  /* verilator lint_off PROCASSINIT */
  logic       output_reset = 1'b1;
  /* verilator lint_on PROCASSINIT */
  logic [2:0] fresh_age;

  always_ff @(posedge dac_slow_clk or posedge dac_slow_rst) begin
    if (dac_slow_rst) begin
      output_reset <= 1'b1;
      fresh_age <= '0;
    end else if (settings_fresh && fresh_age != 3'(FRESH_HOLD)) begin
      fresh_age <= fresh_age + 3'd1;
    end else if (settings_fresh) begin
      output_reset <= 1'b0;
    end
  end

  // Sample FIFO, one filter beat per entry. Each entry carries the parity of
  // its beat, counted from the syn reset, for the gearbox below.
  logic [ENTRY_WIDTH-1:0] write_entry, entry;
  logic [4:0]             level;
  logic                   flush, pop;
  logic                   beat_odd;

  always_ff @(posedge syn_clk)
    if (syn_rst) beat_odd <= 1'b0;
    else if (samp_valid) beat_odd <= !beat_odd;

  always_comb begin
    write_entry[ENTRY_WIDTH-1] = samp_live;
    write_entry[ENTRY_WIDTH-2] = beat_odd;
    for (int l = 0; l < P; l++)
      write_entry[l*SAMPLE_WIDTH +: SAMPLE_WIDTH] = {samp_re[l], samp_im[l]};
  end

  /* verilator lint_off PINCONNECTEMPTY */
  dac_sample_fifo #(.WIDTH(ENTRY_WIDTH)) fifo (
    .write_clk(syn_clk), .write_rst(syn_rst), .write_valid(samp_valid), .write_data(write_entry),
    .read_clk(dac_slow_clk), .read_rst(output_reset), .read_pop(pop), .read_data(entry),
    .read_level(level), .read_any(), .read_flush(flush)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Stream control. At P=3 three clocks take two entries, in slots 0 and 1.
  // A start at P=3 drops an odd head entry first, so that every pair holds
  // samples 2m and 2m+1 as at P=2, also after a dac_slow reset, and a lone
  // sample left at the end of a stream has no partner and never leaves.
  logic       running, pop_slot, underflow, emit, head_odd, skip, skipped;
  logic [1:0] slot;

  assign head_odd = P == 3 && entry[ENTRY_WIDTH-2];
  assign skip = !running && !flush && !skipped && level >= 5'd8 && head_odd;
  assign pop_slot = P == 2 || slot != 2'd2;
  assign underflow = running && pop_slot && level == '0;
  assign emit = running && !flush && !underflow;
  assign pop = (emit && pop_slot) || skip;

  always_ff @(posedge dac_slow_clk) begin
    skipped <= skip;
    if (flush) begin
      running <= 1'b0;
      slot <= '0;
    end else if (!running) begin
      // The head shows in entry a clock after a pop, hence the skipped wait
      if (level >= 5'd8 && !skipped && !head_odd) begin
        running <= 1'b1;
        slot <= '0;
      end
    end else if (underflow) begin
      running <= 1'b0;
    end else begin
      slot <= (P == 2 || slot == 2'd2) ? 2'd0 : slot + 2'd1;
    end

    if (dac_slow_rst) underflow_count <= '0;
    else if (underflow && underflow_count != '1) underflow_count <= underflow_count + 16'd1;
  end

  // Gearbox, one pair of samples per clock
  logic                       entry_taken;
  logic [1:0][SAMPLE_WIDTH:0] pair;
  logic                       pair_valid;

  always_ff @(posedge dac_slow_clk) begin
    entry_taken <= emit;
    pair_valid <= entry_taken;
  end

  if (P == 2) begin : direct
    always_ff @(posedge dac_slow_clk) begin
      pair[0] <= {entry[ENTRY_WIDTH-1], entry[SAMPLE_WIDTH-1:0]};
      pair[1] <= {entry[ENTRY_WIDTH-1], entry[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]};
    end
  end else begin : three_to_two
    logic [1:0]                 entry_slot;
    logic [1:0][SAMPLE_WIDTH:0] hold;

    always_ff @(posedge dac_slow_clk) begin
      entry_slot <= slot;
      case (entry_slot)
        2'd0: begin
          pair[0] <= {entry[ENTRY_WIDTH-1], entry[SAMPLE_WIDTH-1:0]};
          pair[1] <= {entry[ENTRY_WIDTH-1], entry[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]};
          hold[0] <= {entry[ENTRY_WIDTH-1], entry[3*SAMPLE_WIDTH-1:2*SAMPLE_WIDTH]};
        end
        2'd1: begin
          pair[0] <= hold[0];
          pair[1] <= {entry[ENTRY_WIDTH-1], entry[SAMPLE_WIDTH-1:0]};
          hold[0] <= {entry[ENTRY_WIDTH-1], entry[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH]};
          hold[1] <= {entry[ENTRY_WIDTH-1], entry[3*SAMPLE_WIDTH-1:2*SAMPLE_WIDTH]};
        end
        default: begin
          pair[0] <= hold[0];
          pair[1] <= hold[1];
        end
      endcase
    end
  end

  // Scaling, with the settings and flags of each pair carried alongside
  typedef struct packed {
    logic        fresh;
    logic        restarting;
    logic        valid;
    logic [1:0]  live;
    logic [13:0] ramp;
    logic [1:0]  mode;
    logic        offset_binary;
    logic [1:0]  pattern;
    logic [13:0] test_i, test_q;
  } pair_tag_t;

  pair_tag_t   pair_tag;
  pair_tag_t   tag [1:SCALE_DELAY];
  logic [13:0] ramp;
  logic [1:0][13:0] word_i, word_q;
  logic [1:0]       clip_i, clip_q;

  // The ramp restarts at 0 with the first pair in pattern mode
  logic pattern_before, ramp_restart;

  assign ramp_restart = settings.mode == MODE_PATTERN && !pattern_before;

  always_ff @(posedge dac_slow_clk) begin
    if (output_reset) begin
      ramp <= '0;
      pattern_before <= 1'b0;
    end else begin
      ramp <= (ramp_restart ? 14'd0 : ramp) + 14'd2;
      pattern_before <= settings.mode == MODE_PATTERN;
    end
  end

  // Pairs tagged during the output reset leave as mid-scale, because the
  // pattern ramp and the tags behind them restart only when it ends. The
  // fresh flag is held low through dac_slow_rst, which lasts longer than this
  // pipeline, so no pair tagged before a reset can start the DAC clock.
  assign pair_tag = {settings_fresh && !dac_slow_rst, output_reset, pair_valid,
                     pair[1][SAMPLE_WIDTH], pair[0][SAMPLE_WIDTH], ramp_restart ? 14'd0 : ramp,
                     settings.mode, settings.offset_binary, settings.pattern, settings.test_i, settings.test_q};

  always_ff @(posedge dac_slow_clk) begin
    tag[1] <= pair_tag;
    for (int k = 2; k <= SCALE_DELAY; k++) tag[k] <= tag[k-1];
  end

  // The four products of a pair are made a clock apart (I0, Q0, I1, Q1), and
  // the gain passes from one multiplier to the next. The operand registers
  // are those inside each MULT18X18D.
  logic [3:0][25:0] component;
  logic [3:0][25:0] component_delay [1:3];
  logic [3:0][25:0] component_stage [4];
  logic [3:0][15:0] gain_stage;
  logic [2:0][15:0] gain_delay;
  logic [3:0][13:0] scaled_word;
  logic [3:0]       scaled_clip;
  logic [3:0][13:0] word_delay [1:3];
  logic [3:0]       clip_delay [1:3];

  assign component = {pair[1][25:0], pair[1][51:26], pair[0][25:0], pair[0][51:26]};

  always_ff @(posedge dac_slow_clk) begin
    component_delay[1] <= component;
    for (int d = 2; d <= 3; d++) component_delay[d] <= component_delay[d-1];
    gain_delay <= {gain_delay[1:0], settings.gain};

    word_delay[1] <= scaled_word;
    clip_delay[1] <= scaled_clip;
    for (int d = 2; d <= 3; d++) begin
      word_delay[d] <= word_delay[d-1];
      clip_delay[d] <= clip_delay[d-1];
    end
  end

  always_comb begin
    component_stage[0] = component;
    for (int d = 1; d <= 3; d++) component_stage[d] = component_delay[d];
  end

  assign gain_stage = {gain_delay, settings.gain};

  for (genvar m = 0; m < 4; m++) begin : multiplier
    dac_scale scale (
      .clk(dac_slow_clk), .sample(component_stage[m][m]), .gain(gain_stage[m]),
      .word(scaled_word[m]), .clipped(scaled_clip[m])
    );
  end

  assign word_i = {word_delay[1][2], word_delay[3][0]};
  assign word_q = {scaled_word[3], word_delay[2][1]};
  assign clip_i = {clip_delay[1][2], clip_delay[3][0]};
  assign clip_q = {scaled_clip[3], clip_delay[2][1]};

  // Single-tone generator, aligned to the tags
  logic [1:0][13:0] single_i, single_q;
  logic [1:0]       single_clip;
  logic [1:0][13:0] generator_i, generator_q;
  logic [1:0]       generator_clip;

  single_tone generator (
    .clk(dac_slow_clk), .rst(output_reset), .enable(new_settings.mode == MODE_SINGLE),
    .freq(single.freq), .amp(single.amp), .gamma(single.iq[15:0]), .delta(single.iq[31:16]),
    .i_word(generator_i), .q_word(generator_q), .clip(generator_clip)
  );

  if (SINGLE_WAIT == 0) begin : single_now
    assign {single_i, single_q, single_clip} = {generator_i, generator_q, generator_clip};
  end else begin : single_later
    logic [57:0] single_delay [SINGLE_WAIT];

    always_ff @(posedge dac_slow_clk) begin
      single_delay[0] <= {generator_i, generator_q, generator_clip};
      for (int d = 1; d < SINGLE_WAIT; d++) single_delay[d] <= single_delay[d-1];
    end

    assign {single_i, single_q, single_clip} = single_delay[SINGLE_WAIT-1];
  end

  // Mode and mute
  logic             mute_seen;
  pair_tag_t        current;
  logic [1:0][13:0] out_i, out_q;
  logic [1:0]       comb_sent;
  logic             silent, single_sent, muted;

  comb_bit_synchronizer #(.RESET_VALUE(1'b1)) mute_sync (
    .clk(dac_slow_clk), .in_level(mute_async), .out_level(mute_seen)
  );

  assign current = tag[SCALE_DELAY];
  assign silent = mute_seen || current.restarting;
  assign single_sent = current.mode == MODE_SINGLE && !silent;

  for (genvar k = 0; k < 2; k++) begin : sample_select
    always_comb begin
      comb_sent[k] = current.mode == MODE_COMB && current.valid && current.live[k] && !silent;
      out_i[k] = '0;
      out_q[k] = '0;
      if (comb_sent[k]) begin
        out_i[k] = word_i[k];
        out_q[k] = word_q[k];
      end else if (single_sent) begin
        out_i[k] = single_i[k];
        out_q[k] = single_q[k];
      end else if (current.mode == MODE_PATTERN && !silent) begin
        case (current.pattern)
          PATTERN_RAMP: begin
            out_i[k] = current.ramp + 14'(k);
            out_q[k] = ~out_i[k];
          end
          PATTERN_ALTERNATING: begin
            out_i[k] = k == 0 ? 14'h2aaa : 14'h1555;
            out_q[k] = ~out_i[k];
          end
          PATTERN_FIXED: begin
            out_i[k] = current.test_i;
            out_q[k] = current.test_q;
          end
          default: ;
        endcase
      end
    end
  end

  assign muted = silent || !(comb_sent == 2'b11 || single_sent
                             || (current.mode == MODE_PATTERN && current.pattern != 2'd3));

  // Clip counter, samples with I or Q limited
  logic [1:0] clip_step;

  always_ff @(posedge dac_slow_clk) begin
    clip_step <= 2'(comb_sent[0] && (clip_i[0] || clip_q[0])) + 2'(comb_sent[1] && (clip_i[1] || clip_q[1]))
               + 2'(single_sent && single_clip[0]) + 2'(single_sent && single_clip[1]);
    if (dac_slow_rst || clip_clear) clip_count <= '0;
    else if (clip_count <= 32'hffff_fffd) clip_count <= clip_count + 32'(clip_step);
    else if (clip_step != '0) clip_count <= '1;
  end

  // Words sent, in two's complement. mute_async clears them at once and lets
  // go on a dac_slow edge. The format bit is applied after this register so
  // that a cleared word is mid-scale in either format. While the DAC clock
  // is held after a restart the format comes from ctrl as a synchronized
  // level, because the settings bus has not been sent again yet.
  logic             format_level, mute_clear, muted_level, clock_enable;

  // Configuration clears them, as mute_async would, before the first clock
  /* verilator lint_off PROCASSINIT */
  logic [1:0][13:0] sent_i = '0, sent_q = '0;
  logic             sent_offset_binary = 1'b0;
  /* verilator lint_on PROCASSINIT */

  assign mute_clear = mute_async || mute_seen;

  comb_bit_synchronizer format_sync (
    .clk(dac_slow_clk), .in_level(ctrl_offset_binary), .out_level(format_level)
  );

  always_ff @(posedge dac_slow_clk or posedge mute_clear) begin
    if (mute_clear) begin
      sent_i <= '0;
      sent_q <= '0;
    end else if (output_reset) begin
      sent_i <= '0;
      sent_q <= '0;
    end else begin
      sent_i <= out_i;
      sent_q <= out_q;
    end
  end

  always_ff @(posedge dac_slow_clk) begin
    sent_offset_binary <= clock_enable || (current.fresh && !dac_slow_rst) ? current.offset_binary : format_level;
    if (output_reset) begin
      muted_level <= 1'b1;
      snap_valid <= 1'b0;
    end else begin
      muted_level <= muted;
      snap_valid <= 1'b1;
    end
  end

  // DAC clock enable. The gearing reset clears it while the edge clocks are
  // stopped, and it is set by the first pair whose format came from ctrl
  // after the reset. It stays set through the muting step, so that the DAC
  // still latches the mid-scale words before its clock stops.
  initial clock_enable = 1'b0;

  always_ff @(posedge dac_slow_clk or posedge gearing_reset)
    if (gearing_reset) clock_enable <= 1'b0;
    else if (current.fresh && !dac_slow_rst) clock_enable <= 1'b1;

  comb_bit_synchronizer #(.RESET_VALUE(1'b1)) muted_sync (
    .clk(ctrl_clk), .in_level(muted_level), .out_level(ctrl_muted)
  );

  // DDR gearing, D0 leaves first. Every cell and the CLKDIVF are reset
  // together while the edge clocks are stopped, which keeps one word boundary
  // across both banks.
  logic [1:0][13:0] pin_i, pin_q;

  always_comb
    for (int k = 0; k < 2; k++) begin
      pin_i[k] = sent_i[k] ^ {sent_offset_binary, 13'd0};
      pin_q[k] = sent_q[k] ^ {sent_offset_binary, 13'd0};
    end

  assign snap_i = pin_i;
  assign snap_q = pin_q;

  for (genvar i = 0; i < 14; i++) begin : data_pin
    ODDRX2F data_gearing (
      .SCLK(dac_slow_clk), .ECLK(dac_edge_clk[EDGE_SELECT[i]]), .RST(gearing_reset),
      .D0(pin_i[0][i]), .D1(pin_q[0][i]), .D2(pin_i[1][i]), .D3(pin_q[1][i]), .Q(dac_data[i])
    );
  end

  ODDRX2F clock_gearing (
    .SCLK(dac_slow_clk), .ECLK(dac_edge_clk[EDGE_SELECT[14]]), .RST(gearing_reset),
    .D0(clock_enable), .D1(1'b0), .D2(clock_enable), .D3(1'b0), .Q(dac_clock)
  );

endmodule
