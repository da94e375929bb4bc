// The output stage takes filter samples from syn to dac_slow through a
// 16-entry FIFO, which is read from half full on at two samples per clock
// (through a 3:2 gearbox at P=3). An underflow mutes and is counted, and
// reading starts again at half full. Each sample is scaled, rounded and
// saturated, the mode picks the comb, a test pattern or mute, and ODDRX2F
// cells send I and Q of both samples in every dac_slow clock.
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
  input  logic        mute_request,
  // The gearing cells take the reset asynchronously
  /* verilator lint_off SYNCASYNCNET */
  input  logic dac_slow_clk, dac_slow_rst,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [1:0]  dac_edge_clk,
  output logic [13:0] dac_data,
  output logic        dac_clock
);

  localparam logic [1:0] MODE_COMB = 2'd0, MODE_PATTERN = 2'd2;
  localparam logic [1:0] PATTERN_RAMP = 2'd0, PATTERN_ALTERNATING = 2'd1, PATTERN_FIXED = 2'd2;
  localparam int SAMPLE_WIDTH = 52;
  localparam int ENTRY_WIDTH = 1 + P * SAMPLE_WIDTH;
  localparam int SCALE_DELAY = 9;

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

  // mute, two's complement, unity gain
  localparam settings_t SETTINGS_RESET = {2'd3, 1'b0, 2'd0, 16'd4096, 14'd0, 14'd0};

  settings_t ctrl_settings, settings;
  logic        clip_clear;
  logic [31:0] clip_count;
  logic [15:0] underflow_count;

  assign ctrl_settings = {ctrl_mode, ctrl_offset_binary, ctrl_pattern, ctrl_gain, ctrl_test_i, ctrl_test_q};

  dac_control_crossing #(.SETTINGS_WIDTH($bits(settings_t)), .SETTINGS_RESET(SETTINGS_RESET)) control (
    .ctrl_clk, .ctrl_rst, .ctrl_settings, .ctrl_clip_clear, .ctrl_clip_count, .ctrl_underflow_count,
    .dac_clk(dac_slow_clk), .dac_rst(dac_slow_rst), .dac_settings(settings), .dac_clip_clear(clip_clear),
    .dac_clip_count(clip_count), .dac_underflow_count(underflow_count)
  );

  // Sample FIFO, one filter beat per entry
  logic [ENTRY_WIDTH-1:0] write_entry, entry;
  logic [4:0]             level;
  logic                   flush, pop;

  always_comb begin
    write_entry[ENTRY_WIDTH-1] = samp_live;
    for (int l = 0; l < P; l++)
      write_entry[l*SAMPLE_WIDTH +: SAMPLE_WIDTH] = {samp_re[l], samp_im[l]};
  end

  dac_sample_fifo #(.WIDTH(ENTRY_WIDTH)) fifo (
    .write_clk(syn_clk), .write_rst(syn_rst), .write_valid(samp_valid), .write_data(write_entry),
    .read_clk(dac_slow_clk), .read_rst(dac_slow_rst), .read_pop(pop), .read_data(entry),
    .read_level(level), .read_flush(flush)
  );

  // Stream control. At P=3 three clocks take two entries, in slots 0 and 1.
  logic       running, pop_slot, underflow, emit;
  logic [1:0] slot;

  assign pop_slot = P == 2 || slot != 2'd2;
  assign underflow = running && pop_slot && level == '0;
  assign emit = running && !flush && !underflow;
  assign pop = emit && pop_slot;

  always_ff @(posedge dac_slow_clk) begin
    if (flush) begin
      running <= 1'b0;
      slot <= '0;
    end else if (!running) begin
      if (level >= 5'd8) begin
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
    if (dac_slow_rst) begin
      ramp <= '0;
      pattern_before <= 1'b0;
    end else begin
      ramp <= (ramp_restart ? 14'd0 : ramp) + 14'd2;
      pattern_before <= settings.mode == MODE_PATTERN;
    end
  end

  assign pair_tag = {pair_valid, pair[1][SAMPLE_WIDTH], pair[0][SAMPLE_WIDTH], ramp_restart ? 14'd0 : ramp,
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

  // Mode, mute and format
  logic             mute_seen;
  pair_tag_t        current;
  logic [1:0][13:0] out_i, out_q;
  logic [1:0]       comb_sent;
  logic             muted;

  comb_bit_synchronizer #(.RESET_VALUE(1'b1)) mute_sync (
    .clk(dac_slow_clk), .in_level(mute_request), .out_level(mute_seen)
  );

  assign current = tag[SCALE_DELAY];

  for (genvar k = 0; k < 2; k++) begin : sample_select
    always_comb begin
      comb_sent[k] = current.mode == MODE_COMB && current.valid && current.live[k] && !mute_seen;
      out_i[k] = '0;
      out_q[k] = '0;
      if (comb_sent[k]) begin
        out_i[k] = word_i[k];
        out_q[k] = word_q[k];
      end else if (current.mode == MODE_PATTERN && !mute_seen) begin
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
      if (current.offset_binary) begin
        out_i[k][13] = !out_i[k][13];
        out_q[k][13] = !out_q[k][13];
      end
    end
  end

  assign muted = mute_seen || !(comb_sent == 2'b11 || (current.mode == MODE_PATTERN && current.pattern != 2'd3));

  // Clip counter, samples with I or Q limited
  logic [1:0] clip_step;

  always_ff @(posedge dac_slow_clk) begin
    clip_step <= 2'(comb_sent[0] && (clip_i[0] || clip_q[0])) + 2'(comb_sent[1] && (clip_i[1] || clip_q[1]));
    if (dac_slow_rst || clip_clear) clip_count <= '0;
    else if (clip_count <= 32'hffff_fffd) clip_count <= clip_count + 32'(clip_step);
    else if (clip_step != '0) clip_count <= '1;
  end

  // Output words and the muted level for ctrl. During a dac_slow reset the
  // words hold mid-scale in the format that ctrl asks for, which reaches this
  // domain as a synchronized level because the settings bus is reset too.
  logic [13:0] first_i, first_q, second_i, second_q, mid_scale;
  logic        muted_level, format_level;

  comb_bit_synchronizer format_sync (
    .clk(dac_slow_clk), .in_level(ctrl_offset_binary), .out_level(format_level)
  );

  assign mid_scale = {format_level, 13'd0};

  always_ff @(posedge dac_slow_clk) begin
    if (dac_slow_rst) begin
      {first_i, first_q, second_i, second_q} <= {4{mid_scale}};
      muted_level <= 1'b1;
    end else begin
      first_i <= out_i[0];
      first_q <= out_q[0];
      second_i <= out_i[1];
      second_q <= out_q[1];
      muted_level <= muted;
    end
  end

  comb_bit_synchronizer #(.RESET_VALUE(1'b1)) muted_sync (
    .clk(ctrl_clk), .in_level(muted_level), .out_level(ctrl_muted)
  );

  // DDR gearing, D0 leaves first. The data cells are never reset, because a
  // reset would send all zeros, which is full scale negative in offset binary.
  for (genvar i = 0; i < 14; i++) begin : data_pin
    ODDRX2F data_gearing (
      .SCLK(dac_slow_clk), .ECLK(dac_edge_clk[EDGE_SELECT[i]]), .RST(1'b0),
      .D0(first_i[i]), .D1(first_q[i]), .D2(second_i[i]), .D3(second_q[i]), .Q(dac_data[i])
    );
  end

  ODDRX2F clock_gearing (
    .SCLK(dac_slow_clk), .ECLK(dac_edge_clk[EDGE_SELECT[14]]), .RST(dac_slow_rst),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(dac_clock)
  );

endmodule
