// Snapshot unit with one 16K x 36 capture buffer at the tone, bin or DAC point.
//
// ctrl arms a capture, waits for its trigger and hands it to syn over a
// four-phase handshake (go, active) with the settings held while go is high.
// syn writes the buffer, 32 block RAMs of 512 x 36 with their own write ports,
// so the up to 2P entries of one clock land in different blocks. DAC words
// reach syn through a gray-coded FIFO, and ctrl reads only after done.
module snapshot #(
  parameter int P = 2
) (
  input  logic        ctrl_clk, ctrl_rst,
  input  logic [1:0]  point,                // 0 tone, 1 bin, 2 DAC
  input  logic [1:0]  trigger,              // 0 software, 1 sync, 2 CRC error, 3 clip
  input  logic [6:0]  first_tone,
  input  logic [7:0]  tone_count,
  input  logic        arm_capture, abort_capture,   // pulses
  input  logic        sync_tick,
  input  logic [31:0] crc_errors, clip_count,
  output logic        armed, capturing, done,
  output logic [14:0] entries,
  output logic [31:0] first_frame,
  input  logic        read,                 // pulse, one at a time
  input  logic [14:0] read_address,         // entry * 2 + word
  output logic        read_done,
  output logic [31:0] read_data,

  input  logic syn_clk, syn_rst,
  // The engines run in lockstep, so engine 0's flags mark every engine's beats
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [P-1:0]       tone_valid, tone_first, bins_valid, bins_first,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [P-1:0]       other_valid,
  input  logic [P-1:0][17:0] u_home_re, u_home_im, u_other_re, u_other_im,
  input  logic [P-1:0][4:0]  bins_exponent,
  input  logic [P-1:0][17:0] bins_a_re, bins_a_im, bins_b_re, bins_b_im,

  input  logic dac_slow_clk, dac_slow_rst,
  input  logic              snap_valid,
  input  logic [1:0][13:0]  snap_i, snap_q
);

  localparam int ENTRIES = 16384;
  localparam int BLOCKS = 32;
  localparam int LANES = 8;
  localparam int SOURCES = 2 * P > 4 ? 2 * P : 4;
  localparam int BIN_FRAMES = ENTRIES / 256;
  localparam int GROUP_SIZE = 4;

  localparam logic [1:0] POINT_TONE = 2'd0, POINT_BIN = 2'd1, POINT_DAC = 2'd2;
  localparam logic [1:0] TRIGGER_SOFTWARE = 2'd0, TRIGGER_SYNC = 2'd1, TRIGGER_CRC = 2'd2;

  if (P < 2 || P > 3) begin : unsupported
    $error("snapshot is built for P = 2 and P = 3");
  end

  // ctrl side

  typedef enum logic [2:0] {DRAIN, IDLE, ARMED, START, RUN, FINISHED} control_state_t;
  typedef enum logic [1:0] {REQUEST_NONE, REQUEST_ARM, REQUEST_ABORT} request_t;

  control_state_t control_state;
  request_t       request;
  logic           go;
  logic           active_sync, done_sync;
  logic           syn_active, syn_done;

  // Held towards syn while go is high. They have no reset, so a ctrl reset
  // cannot change them under a syn clock that samples them.
  logic [1:0] held_point, held_trigger;
  logic [6:0] held_first;
  logic [7:0] held_count;

  comb_bit_synchronizer active_to_ctrl (.clk(ctrl_clk), .in_level(syn_active), .out_level(active_sync));
  comb_bit_synchronizer done_to_ctrl (.clk(ctrl_clk), .in_level(syn_done), .out_level(done_sync));

  // triggers
  logic [31:0] crc_previous, clip_previous;
  logic        fired;

  always_ff @(posedge ctrl_clk) begin
    crc_previous <= crc_errors;
    clip_previous <= clip_count;
  end

  // A clear takes a count back to 0, which is not a trigger
  always_comb
    case (held_trigger)
      TRIGGER_SOFTWARE: fired = 1'b1;
      TRIGGER_SYNC:     fired = sync_tick;
      TRIGGER_CRC:      fired = crc_errors != crc_previous && crc_errors != '0;
      default:          fired = clip_count != clip_previous && clip_count != '0;
    endcase

  wire syn_idle = !active_sync && !done_sync;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      control_state <= DRAIN;
      request <= REQUEST_NONE;
      go <= 1'b0;
    end else begin
      if (arm_capture)
        request <= REQUEST_ARM;
      else if (abort_capture)
        request <= REQUEST_ABORT;

      case (control_state)
        DRAIN:
          if (syn_idle) begin
            if (request == REQUEST_ARM) begin
              control_state <= ARMED;
              held_point <= point;
              held_trigger <= trigger;
              held_first <= first_tone;
              held_count <= tone_count;
            end else
              control_state <= IDLE;
            if (!arm_capture && !abort_capture)
              request <= REQUEST_NONE;
          end

        IDLE, ARMED:
          if (request != REQUEST_NONE && !arm_capture && !abort_capture)
            control_state <= DRAIN;
          else if (control_state == ARMED && fired && request == REQUEST_NONE) begin
            go <= 1'b1;
            control_state <= START;
          end

        // go stays high until syn has answered, so that syn never sees a
        // pulse too short to take
        START:
          if (active_sync)
            control_state <= RUN;

        RUN:
          if (done_sync)
            control_state <= FINISHED;

        FINISHED:
          if (!done_sync)
            control_state <= RUN;

        default:
          control_state <= DRAIN;
      endcase

      if ((control_state == RUN || control_state == FINISHED) && request != REQUEST_NONE) begin
        go <= 1'b0;
        control_state <= DRAIN;
      end
    end
  end

  assign armed = control_state == ARMED;
  assign capturing = control_state == START || control_state == RUN;
  assign done = control_state == FINISHED;

  // syn side

  typedef enum logic [1:0] {CAPTURE_IDLE, CAPTURE_WAIT, CAPTURE_RUN, CAPTURE_DONE} capture_state_t;

  capture_state_t capture_state;
  logic        go_sync;
  logic [1:0]  capture_point;
  logic [6:0]  capture_first;
  logic [7:0]  capture_count, capture_stride;
  logic [14:0] capture_entries;
  logic [31:0] capture_frame;
  logic [2:0]  finish_count;

  comb_bit_synchronizer go_to_syn (.clk(syn_clk), .in_level(go), .out_level(go_sync));

  // count = 0 is taken as 1, and the range ends at tone 127
  logic [7:0] count_limit, count_clamped;

  assign count_limit = 8'd128 - {1'b0, held_first};
  assign count_clamped = held_count == '0 ? 8'd1 : held_count > count_limit ? count_limit : held_count;

  // Tap beats, one clock behind the inputs
  logic               tone_beat, bin_beat;
  logic [6:0]         tone_index, bin_index;
  logic [P-1:0][35:0] tone_word, bin_word_a, bin_word_b;
  logic [P-1:0][4:0]  bin_exponent;
  logic               tone_start, bin_start;

  // The capture sequencing takes its own copy of the start flags, because it
  // is placed apart from the taps and the frame counters.
  (* local_copy *) logic sequence_tone_start, sequence_bin_start;

  always_ff @(posedge syn_clk) begin
    if (syn_rst) begin
      tone_beat <= 1'b0;
      bin_beat <= 1'b0;
      tone_index <= '0;
      bin_index <= '0;
      tone_start <= 1'b0;
      bin_start <= 1'b0;
      sequence_tone_start <= 1'b0;
      sequence_bin_start <= 1'b0;
    end else begin
      tone_beat <= tone_valid[0];
      bin_beat <= bins_valid[0];
      tone_start <= tone_valid[0] && tone_first[0];
      bin_start <= bins_valid[0] && bins_first[0];
      sequence_tone_start <= tone_valid[0] && tone_first[0];
      sequence_bin_start <= bins_valid[0] && bins_first[0];
      if (tone_valid[0])
        tone_index <= tone_first[0] ? 7'd0 : tone_index + 1'b1;
      if (bins_valid[0])
        bin_index <= bins_first[0] ? 7'd0 : bin_index + 1'b1;
    end
    for (int e = 0; e < P; e++) begin
      tone_word[e] <= {u_home_re[e] + (other_valid[e] ? u_other_re[e] : 18'd0),
                       u_home_im[e] + (other_valid[e] ? u_other_im[e] : 18'd0)};
      bin_word_a[e] <= {bins_a_re[e], bins_a_im[e]};
      bin_word_b[e] <= {bins_b_re[e], bins_b_im[e]};
      bin_exponent[e] <= bins_exponent[e];
    end
  end

  // Frame numbers at the taps, counted from the syn reset. In a start clock
  // each holds the first frame of the superframe that begins.
  logic [31:0] tone_superframe, bin_superframe;

  always_ff @(posedge syn_clk) begin
    if (syn_rst) begin
      tone_superframe <= '0;
      bin_superframe <= '0;
    end else begin
      if (tone_start)
        tone_superframe <= tone_superframe + 32'(P);
      if (bin_start)
        bin_superframe <= bin_superframe + 32'(P);
    end
  end

  // Write beats, a second clock behind the inputs. The frame registers move
  // in the start clock, so the beats written after it find them settled.
  logic               write_tone, write_bin, write_bin_start;
  logic [6:0]         write_tone_offset, write_bin_index;
  logic               write_tone_in_range;
  logic [P-1:0][35:0] write_tone_word, write_bin_a, write_bin_b;
  logic [P-1:0][4:0]  write_exponent;

  wire [6:0] tone_offset = tone_index - capture_first;

  always_ff @(posedge syn_clk) begin
    if (syn_rst) begin
      write_tone <= 1'b0;
      write_bin <= 1'b0;
      write_bin_start <= 1'b0;
    end else begin
      write_tone <= tone_beat;
      write_bin <= bin_beat;
      write_bin_start <= bin_start;
    end
    write_tone_offset <= tone_offset;
    write_tone_in_range <= tone_index >= capture_first && {1'b0, tone_offset} < capture_count;
    write_bin_index <= bin_index;
    write_tone_word <= tone_word;
    write_bin_a <= bin_word_a;
    write_bin_b <= bin_word_b;
    write_exponent <= bin_exponent;
  end

  // DAC words: two tap beats per FIFO entry, drained continuously
  logic [55:0]  dac_pending;
  logic         dac_half;
  logic         dac_push;
  logic [111:0] dac_entry, dac_read_data;
  logic         dac_pop, dac_word_valid;

  always_ff @(posedge dac_slow_clk) begin
    if (dac_slow_rst) begin
      dac_half <= 1'b0;
      dac_push <= 1'b0;
    end else begin
      dac_push <= snap_valid && dac_half;
      if (snap_valid)
        dac_half <= !dac_half;
    end
    if (snap_valid && !dac_half)
      dac_pending <= {snap_i[0], snap_q[0], snap_i[1], snap_q[1]};
    if (snap_valid && dac_half)
      dac_entry <= {dac_pending, snap_i[0], snap_q[0], snap_i[1], snap_q[1]};
  end

  /* verilator lint_off PINCONNECTEMPTY */
  dac_sample_fifo #(.WIDTH(112)) dac_crossing (
    .write_clk(dac_slow_clk), .write_rst(dac_slow_rst),
    .write_valid(dac_push), .write_data(dac_entry),
    .read_clk(syn_clk), .read_rst(syn_rst),
    .read_pop(dac_pop), .read_data(dac_read_data), .read_level(), .read_any(dac_pop), .read_flush()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge syn_clk)
    dac_word_valid <= !syn_rst && dac_pop;

  // Capture sequencing. Engine e's frame begins at entry engine_base[e],
  // which is a stride further for each engine at the tone point and 256
  // further at the bin point. The bases of the next superframe are summed
  // during the current one, so a frame start only loads registers.
  logic [8:0]         span;
  logic [14:0]        superframe_span;
  logic [15:0]        following_span;
  logic [P-1:0][14:0] engine_base, following_base;
  logic [P-1:0][15:0] following_end;
  logic [P-1:0]       engine_fits, following_fits;
  logic               superframe_on, write_on;
  logic [14:0]        dac_base, fitted_end;
  logic [4:0]         exponent_table [BIN_FRAMES];

  // Small multiples by shift and add, to keep the multipliers free
  function automatic logic [15:0] times(input int factor, input logic [15:0] value);
    times = '0;
    for (int b = 0; b < 3; b++)
      if (factor[b])
        times = times + (value << b);
  endfunction

  assign span = capture_point == POINT_TONE ? {1'b0, capture_stride} : 9'd256;

  // Valid from the third clock after a frame start, and frame starts come
  // 128 clocks apart (checked in simulation below)
  always_ff @(posedge syn_clk) begin
    superframe_span <= 15'(times(P, 16'(span)));
    following_span <= times(P + 1, 16'(span));
    for (int e = 0; e < P; e++) begin
      following_base[e] <= engine_base[e] + superframe_span;
      following_end[e] <= 16'(engine_base[e]) + following_span;
      following_fits[e] <= (following_end[e] <= 16'(ENTRIES));
    end
  end

  wire frame_start = capture_point == POINT_TONE ? sequence_tone_start : sequence_bin_start;
  wire capture_begin = capture_state == CAPTURE_WAIT
                       && (capture_point == POINT_DAC ? dac_word_valid : frame_start);
  wire [14:0] dac_base_now = capture_begin ? 15'd0 : dac_base;

  // The first superframe always fits, because P frames of at most 256
  // entries are far fewer than ENTRIES
  wire running = frame_start ? capture_begin || (capture_state == CAPTURE_RUN && following_fits[0])
                             : superframe_on && capture_state == CAPTURE_RUN;

  always_comb begin
    fitted_end = 15'(times(P, 16'(span)));
    if (!capture_begin) begin
      fitted_end = capture_entries;
      for (int e = 0; e < P; e++)
        if (following_fits[e])
          fitted_end = 15'(following_end[e]);
    end
  end

  // Settings and frame registers load apart from the state machine, to keep
  // their enables shallow
  wire capture_load = !syn_rst && capture_state == CAPTURE_IDLE && go_sync;
  wire frame_advance = capture_point != POINT_DAC && frame_start
                       && (capture_begin || capture_state == CAPTURE_RUN);

  always_ff @(posedge syn_clk) begin
    if (syn_rst) begin
      superframe_on <= 1'b0;
      write_on <= 1'b0;
    end else begin
      write_on <= running;
      if (capture_load)
        superframe_on <= 1'b0;
      else if (frame_advance)
        superframe_on <= running;
    end

    if (capture_load) begin
      capture_first <= held_first;
      capture_count <= count_clamped;
      capture_stride <= count_clamped | 8'd1;
      capture_entries <= '0;
      capture_frame <= '0;
    end else if (!syn_rst && frame_advance) begin
      if (running)
        capture_entries <= fitted_end;
      if (capture_begin)
        capture_frame <= capture_point == POINT_TONE ? tone_superframe : bin_superframe;
    end else if (!syn_rst && capture_point == POINT_DAC && capture_state == CAPTURE_RUN && dac_base[14])
      capture_entries <= 15'(ENTRIES);

    if (!syn_rst && frame_advance)
      for (int e = 0; e < P; e++) begin
        engine_base[e] <= capture_begin ? 15'(times(e, 16'(span))) : following_base[e];
        engine_fits[e] <= capture_begin || following_fits[e];
      end
  end

  // A few clocks for the last writes to land before done is raised
  always_ff @(posedge syn_clk)
    if (capture_state != CAPTURE_DONE)
      finish_count <= '0;
    else if (finish_count != 3'd7)
      finish_count <= finish_count + 1'b1;

  always_ff @(posedge syn_clk) begin
    if (syn_rst) begin
      capture_state <= CAPTURE_IDLE;
      capture_point <= POINT_TONE;
      syn_active <= 1'b0;
      syn_done <= 1'b0;
    end else begin

      case (capture_state)
        CAPTURE_IDLE:
          if (go_sync) begin
            capture_point <= held_point;
            syn_active <= 1'b1;
            capture_state <= CAPTURE_WAIT;
          end

        CAPTURE_WAIT, CAPTURE_RUN:
          if (capture_point == POINT_DAC) begin
            if (capture_begin)
              capture_state <= CAPTURE_RUN;
            if (capture_begin || capture_state == CAPTURE_RUN && dac_word_valid && !dac_base[14])
              dac_base <= dac_base_now + 15'd4;
            if (capture_state == CAPTURE_RUN && dac_base[14])
              capture_state <= CAPTURE_DONE;
          end else if (frame_advance) begin
            if (capture_begin)
              capture_state <= CAPTURE_RUN;
            if (!running)
              capture_state <= CAPTURE_DONE;
          end

        CAPTURE_DONE:
          if (finish_count == 3'd7)
            syn_done <= 1'b1;

        default:
          capture_state <= CAPTURE_IDLE;
      endcase

      if (capture_state != CAPTURE_IDLE && !go_sync) begin
        capture_state <= CAPTURE_IDLE;
        syn_active <= 1'b0;
        syn_done <= 1'b0;
      end
    end
  end

  // Write sources

  typedef struct packed {
    logic        valid;
    logic [4:0]  block;
    logic [8:0]  row;
    logic [35:0] data;
  } write_t;

  write_t [SOURCES-1:0] source;
  write_t [LANES-1:0]   lane;

  function automatic write_t buffer_write(input logic valid, input logic [4:0] block, input logic [8:0] row,
                                          input logic [35:0] data);
    buffer_write.valid = valid;
    buffer_write.block = block;
    buffer_write.row = row;
    buffer_write.data = data;
  endfunction

  // DAC words, a clock behind the sequencing like the other points
  logic         write_dac;
  logic [11:0]  write_dac_base;
  logic [111:0] write_dac_data;

  always_ff @(posedge syn_clk) begin
    write_dac <= !syn_rst && capture_point == POINT_DAC && (capture_begin || capture_state == CAPTURE_RUN)
                 && dac_word_valid && !dac_base_now[14];
    write_dac_base <= dac_base_now[13:2];
    write_dac_data <= dac_read_data;
  end

  // The write beats are a clock behind the sequencing, so they are gated by
  // the registered running flag and see the engine registers of their own frame
  always_ff @(posedge syn_clk) begin
    for (int m = 0; m < SOURCES; m++)
      source[m] <= '0;

    if (!syn_rst)
      case (capture_point)
        // The stride is odd, so the P entries of one clock never share a lane
        POINT_TONE:
          for (int e = 0; e < P; e++) begin
            logic [13:0] entry;
            entry = 14'(engine_base[e] + 15'(write_tone_offset));
            source[e] <= buffer_write(write_on && write_tone && write_tone_in_range && engine_fits[e],
                                      entry[4:0], entry[13:5], write_tone_word[e]);
          end

        // Frame j, beat k, half h is entry 256j + 2k + h, kept in block
        // {j[3:0], h} at row {j[5:4], k}
        POINT_BIN:
          for (int e = 0; e < P; e++) begin
            logic [5:0] frame;
            frame = 6'(engine_base[e] >> 8);
            source[2*e] <= buffer_write(write_on && write_bin && engine_fits[e], {frame[3:0], 1'b0},
                                        {frame[5:4], write_bin_index}, write_bin_a[e]);
            source[2*e+1] <= buffer_write(write_on && write_bin && engine_fits[e], {frame[3:0], 1'b1},
                                          {frame[5:4], write_bin_index}, write_bin_b[e]);
          end

        default:
          for (int m = 0; m < 4; m++) begin
            logic [13:0] entry;
            logic [13:0] i_word, q_word;
            entry = {write_dac_base, 2'(m)};
            {i_word, q_word} = write_dac_data[111 - 28*m -: 28];
            source[m] <= buffer_write(write_dac, entry[4:0], entry[13:5], {4'd0, i_word, 4'd0, q_word});
          end
      endcase
  end

  // Frame exponents of the bin point
  always_ff @(posedge syn_clk)
    if (capture_point == POINT_BIN && write_bin_start && write_on)
      for (int e = 0; e < P; e++)
        if (engine_fits[e])
          exponent_table[6'(engine_base[e] >> 8)] <= write_exponent[e];

  // The following registers settle in the third clock after a frame start
`ifndef SYNTHESIS
  int clocks_since_start;

  always @(posedge syn_clk) begin
    assert (syn_rst || !frame_start || capture_state != CAPTURE_RUN || clocks_since_start >= 2)
      else $error("snapshot: frame starts %0d clocks apart", clocks_since_start + 1);
    clocks_since_start <= syn_rst ? 128 : frame_start ? 0 : clocks_since_start + 1;
  end
`endif

  // Lanes. Block b takes lane b mod 8, and the entries of one clock always
  // fall in different lanes.
  always_ff @(posedge syn_clk)
    for (int l = 0; l < LANES; l++) begin
      lane[l] <= '0;
      for (int m = 0; m < SOURCES; m++)
        if (source[m].valid && source[m].block[2:0] == 3'(l))
          lane[l] <= source[m];
    end

  // Not checked in reset, because the sources hold power-up contents until
  // the first reset clock clears them
`ifndef SYNTHESIS
  always @(posedge syn_clk)
    for (int m = 0; m < SOURCES; m++)
      for (int n = 0; n < SOURCES; n++)
        assert (syn_rst || n <= m
                || !(source[m].valid && source[n].valid && source[m].block[2:0] == source[n].block[2:0]))
          else $error("snapshot: sources %0d and %0d meet in lane %0d", m, n, source[m].block[2:0]);
`endif

  // Capture buffer

  logic [8:0]              read_row;
  logic [4:0]              read_block;
  logic [BLOCKS-1:0][35:0] read_word;

  for (genvar b = 0; b < BLOCKS; b++) begin : block
    logic [35:0] storage [512];
    logic [35:0] word, word_held;
    write_t      feed;

    assign feed = lane[b % LANES];

    always_ff @(posedge syn_clk)
      if (feed.valid && feed.block[4:3] == 2'(b / LANES))
        storage[feed.row] <= feed.data;

    // The output is registered as it leaves the RAM, because the RAM's
    // clock-to-output leaves no room for logic at 166 MHz. Blocks other than
    // the addressed one read as zero, so that the read-out is a plain OR.
    always_ff @(posedge ctrl_clk) begin
      if (read_block != 5'(b))
        word <= '0;
      else
        word <= storage[read_row];
      word_held <= word;
    end

    assign read_word[b] = word_held;
  end

  // Read-out

  logic [5:0]  read_stage;
  logic        read_allowed, read_high;
  logic [5:0]  read_frame;
  logic [35:0] read_selected;
  logic [4:0]  read_exponent;

  wire [13:0] read_entry = read_address[14:1];

  localparam int GROUPS = BLOCKS / GROUP_SIZE;

  logic [GROUPS-1:0][35:0] read_group;
  logic [35:0]             read_combined;

  always_ff @(posedge ctrl_clk)
    for (int g = 0; g < GROUPS; g++) begin
      logic [35:0] combined;
      combined = '0;
      for (int k = 0; k < GROUP_SIZE; k++)
        combined = combined | read_word[GROUP_SIZE * g + k];
      read_group[g] <= combined;
    end

  always_comb begin
    read_combined = '0;
    for (int g = 0; g < GROUPS; g++)
      read_combined = read_combined | read_group[g];
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst)
      read_stage <= '0;
    else
      read_stage <= {read_stage[4:0], read};

    // A read accepted just before done falls after a syn reset still gets the
    // old entry, because syn writes nothing for 19 of its clocks after the
    // reset begins and the buffer is read within 5 ctrl clocks
    if (read) begin
      read_allowed <= control_state == FINISHED;
      read_high <= read_address[0];
      read_frame <= read_entry[13:8];
      if (held_point == POINT_BIN) begin
        read_block <= {read_entry[11:8], read_entry[0]};
        read_row <= {read_entry[13:12], read_entry[7:1]};
      end else begin
        read_block <= read_entry[4:0];
        read_row <= read_entry[13:5];
      end
    end

    read_selected <= read_combined;
    read_exponent <= held_point == POINT_BIN ? exponent_table[read_frame] : 5'd0;

    if (read_stage[4])
      read_data <= !read_allowed ? 32'd0
                   : read_high ? {19'd0, read_exponent, 4'd0, read_selected[35:32]} : read_selected[31:0];
  end

  assign read_done = read_stage[5];

  // Capture facts, held by syn once done has risen
  assign entries = done ? capture_entries : '0;
  assign first_frame = done ? capture_frame : '0;

endmodule
