// The polyphase filter makes P output samples per clock, one in each lane.
// Lane e computes output frame S+e of a superframe, sample r on read beat r,
// from taps 0 and 1 in the halves of its own frame and the frame before and
// from taps 2 to 11, which repeat taps 0 to 9 of two frames earlier. Lanes 0
// and 1 keep those in delay memories and the other lanes take them from lane
// e-2 on the same beat. Every lane brings its 12 frames to the largest of
// their exponents before the multipliers, and a reorder memory then turns
// the P frames into beats of P consecutive samples.
module polyphase_filter #(parameter int P = 2) (
  input  logic clk, rst,
  input  logic [P-1:0]       in_valid, in_first,
  input  logic [P-1:0][7:0]  in_index_a, in_index_b,
  input  logic [P-1:0][17:0] in_a_re, in_a_im, in_b_re, in_b_im,
  input  logic [P-1:0][4:0]  in_exponent,
  output logic               out_valid,
  output logic               out_live,
  output logic [P-1:0][25:0] out_re, out_im
);

  localparam int TAPS = 12;
  localparam int LIVE_FRAME = 11;
  localparam int LIVE_BEAT = LIVE_FRAME * 128 / P;
  localparam int LANE_BITS = $clog2(P);
  localparam logic signed [4:0] EXPONENT_EMPTY = -5'sd8;

  // Read pipeline, in clocks after the read address. The taps come straight
  // from the memories' output registers, the aligned samples go into the
  // multiplier registers, and the lane sums follow nine clocks later.
  localparam int TAP_STAGE = 2;
  localparam int SAMPLE_STAGE = TAP_STAGE + 2;
  localparam int SUM_STAGE = SAMPLE_STAGE + 9;

  // Magnitude bits of the largest prototype coefficient of each tap, tap 0
  // in the low field. They set the adder widths of the lane sums, and the
  // coefficient ROM checks them against the prototype in simulation.
  localparam logic [5*TAPS-1:0] COEFFICIENT_BITS =
    {5'd9, 5'd10, 5'd11, 5'd13, 5'd14, 5'd16, 5'd16, 5'd14, 5'd13, 5'd11, 5'd10, 5'd9};

  // The reorder banks are skewed by one per frame when P divides 128, so
  // that the P lanes never write one bank on the same beat.
  localparam int SKEW = (128 % P == 0) ? 1 : 0;
  localparam int STRIDE = (128 + SKEW) % P;

  // Output beat 0 is read from the reorder a fixed 146 - 127/P clocks after
  // read beat 0. The countdown fills what the sum pipeline leaves of that,
  // which must be at least 128 - 127/P, the smallest wait from writing beat
  // 0 for which every sample is written before it is read.
  localparam int READ_TO_OUTPUT = 146 - 127 / P;
  localparam int OUTPUT_DELAY = READ_TO_OUTPUT - SUM_STAGE - 2;

  if (P < 2 || P > 3) begin : unsupported
    $error("polyphase_filter is built for P = 2 and P = 3");
  end

  if (OUTPUT_DELAY < 128 - 127 / P || OUTPUT_DELAY > 128) begin : short_pipeline
    $error("polyphase_filter: the sum pipeline is too long for the output latency");
  end

  // Input register
  logic               write_valid, write_first;
  logic [P-1:0][6:0]  write_index_low, write_index_high;
  logic [P-1:0][35:0] write_low, write_high;
  logic [P-1:0][4:0]  write_exponent;

  always_ff @(posedge clk) begin
    write_valid <= in_valid[0] && !rst;
    write_first <= in_first[0];
  end

  for (genvar e = 0; e < P; e++) begin : input_lane
    always_ff @(posedge clk) begin
      write_exponent[e] <= in_exponent[e];
      write_index_low[e] <= in_index_a[e][6:0];
      write_index_high[e] <= in_index_b[e][6:0];
      write_low[e] <= {in_a_re[e], in_a_im[e]};
      write_high[e] <= {in_b_re[e], in_b_im[e]};
    end
  end

  // Stream check, simulation only
  logic [P-1:0] lane_halves, lane_exponent_ok;
  logic         stream_ok;

  for (genvar e = 0; e < P; e++) begin : input_check
    assign lane_halves[e] = !in_index_a[e][7] && in_index_b[e][7];
    assign lane_exponent_ok[e] = !in_first[e] ||
                                 ($signed(in_exponent[e]) >= -8 && $signed(in_exponent[e]) <= 8);
  end

  assign stream_ok = in_valid == {P{in_valid[0]}} &&
                     (!in_valid[0] || (in_first == {P{in_first[0]}} && &lane_halves && &lane_exponent_ok));

  always @(posedge clk)
    if (!rst)
      assert (stream_ok)
        else $error("IFFT lanes out of step, a beat without one index from each half, or e out of range");

  // Frame beats and halves
  logic [6:0] write_count, write_beat, next_count;
  logic       write_half, write_last;

  assign write_beat = write_first ? 7'd0 : write_count;
  assign next_count = write_valid ? write_beat + 7'd1 : write_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_count <= '0;
      write_half <= 1'b0;
    end else if (write_valid) begin
      write_count <= write_beat + 7'd1;
      if (write_last) write_half <= !write_half;
    end
  end

  // write_last is decided a beat ahead from the input register, because it
  // enables the whole read sequencer and exponent window.
  always_ff @(posedge clk)
    write_last <= in_valid[0] && !in_first[0] && !rst && next_count == 7'd127;

  // Read sequencer
  logic             read_active, read_half;
  logic [6:0]       read_beat;
  logic [4:0]       frame_count;
  logic [P-1:0]     read_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_beat <= '0;
      read_half <= 1'b0;
      frame_count <= '0;
      read_live <= '0;
    end else if (write_last) begin
      read_active <= 1'b1;
      read_beat <= '0;
      read_half <= write_half;
      if (frame_count < 5'(LIVE_FRAME)) frame_count <= frame_count + 5'(P);
      for (int e = 0; e < P; e++)
        read_live[e] <= int'(frame_count) + e >= LIVE_FRAME;
    end else if (read_active) begin
      read_beat <= read_beat + 7'd1;
      if (read_beat == 7'd127) read_active <= 1'b0;
    end
  end

  // Exponent window. Lane e takes frames S+e-11 to S+e, which are entries
  // P-1-e to P+10-e of the list of the P arriving frames, newest first, and
  // the 11 frames before them. Whenever the list changes, it is read out one
  // entry a clock, first for every lane's largest exponent E and then for
  // its tap shifts E - e. The 2P + 24 clocks fit well within a superframe,
  // and the results are taken at its last beat and held for its read.
  localparam int LIST = P + TAPS - 1;

  logic signed [4:0] incoming [P];
  logic signed [4:0] history [TAPS-1];
  logic signed [4:0] frame_list [LIST];
  logic              scan_start, scan_run, scan_second;
  logic [3:0]        scan_entry;
  logic              value_largest, value_shift;
  logic [P-1:0]      value_in_window, value_first;
  logic signed [4:0] scan_value;
  logic signed [4:0] next_exponent [P];
  logic [4:0]        next_shift [P][TAPS];
  logic signed [4:0] read_exponent [P];
  logic [4:0]        read_shift [P][TAPS];

  function automatic logic signed [4:0] larger(logic signed [4:0] a, logic signed [4:0] b);
    larger = a > b ? a : b;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < P; e++) incoming[e] <= EXPONENT_EMPTY;
      for (int j = 0; j < TAPS - 1; j++) history[j] <= EXPONENT_EMPTY;
    end else begin
      if (write_valid && write_first)
        for (int e = 0; e < P; e++) incoming[e] <= $signed(write_exponent[e]);
      if (write_last) begin
        for (int j = 0; j < P; j++) history[j] <= incoming[P-1-j];
        for (int j = P; j < TAPS - 1; j++) history[j] <= history[j-P];
      end
    end
  end

  // history[j] holds frame S-1-j
  for (genvar q = 0; q < LIST; q++) begin : list_entry
    if (q < P) begin : arriving
      assign frame_list[q] = incoming[P-1-q];
    end else begin : earlier
      assign frame_list[q] = history[q-P];
    end
  end

  // List scan. A change of the list restarts it, and the entry read in the
  // clock of the change is dropped.
  assign scan_start = rst || write_last || (write_valid && write_first);

  always_ff @(posedge clk) begin
    if (scan_start) begin
      scan_run <= 1'b1;
      scan_second <= 1'b0;
      scan_entry <= '0;
    end else if (scan_run) begin
      if (scan_entry == 4'(LIST - 1)) begin
        scan_entry <= '0;
        scan_second <= 1'b1;
        if (scan_second) scan_run <= 1'b0;
      end else begin
        scan_entry <= scan_entry + 4'd1;
      end
    end

    value_largest <= scan_run && !scan_second && !scan_start;
    value_shift <= scan_run && scan_second && !scan_start;
    scan_value <= frame_list[scan_entry];
    for (int e = 0; e < P; e++) begin
      value_in_window[e] <= int'(scan_entry) >= P - 1 - e && int'(scan_entry) <= P + TAPS - 2 - e;
      value_first[e] <= int'(scan_entry) == P - 1 - e;
    end
  end

  always_ff @(posedge clk)
    for (int e = 0; e < P; e++) begin
      if (value_largest && value_in_window[e])
        next_exponent[e] <= value_first[e] ? scan_value : larger(next_exponent[e], scan_value);
      if (value_shift && value_in_window[e]) begin
        for (int i = 0; i < TAPS - 1; i++) next_shift[e][i] <= next_shift[e][i+1];
        next_shift[e][TAPS-1] <= 5'(next_exponent[e] - scan_value);
      end
      if (write_last) begin
        read_exponent[e] <= next_exponent[e];
        for (int i = 0; i < TAPS; i++) read_shift[e][i] <= next_shift[e][i];
      end
    end

  // Read pipeline, stage k is k clocks after the read address
  logic [SUM_STAGE:1] stage_valid;
  logic [6:0]         stage_beat [1:SUM_STAGE];
  logic               stage_half [1:SUM_STAGE];
  logic [P-1:0]       stage_live [1:SAMPLE_STAGE];

  always_ff @(posedge clk) begin
    if (rst) stage_valid <= '0;
    else stage_valid <= {stage_valid[SUM_STAGE-1:1], read_active};
    stage_beat[1] <= read_beat;
    stage_half[1] <= read_half;
    stage_live[1] <= read_live;
    for (int k = 2; k <= SUM_STAGE; k++) begin
      stage_beat[k] <= stage_beat[k-1];
      stage_half[k] <= stage_half[k-1];
    end
    for (int k = 2; k <= SAMPLE_STAGE; k++) stage_live[k] <= stage_live[k-1];
  end

  // Frame stores, one per half of each frame
  logic [P-1:0][35:0] frame_low, frame_high;

  for (genvar e = 0; e < P; e++) begin : store
    pfb_memory #(.WIDTH(36), .DEPTH(256)) low (
      .clk,
      .write_enable(write_valid), .write_address({write_half, write_index_low[e]}),
      .write_data(write_low[e]),
      .read_address({read_half, read_beat}), .read_data(frame_low[e])
    );

    pfb_memory #(.WIDTH(36), .DEPTH(256)) high (
      .clk,
      .write_enable(write_valid), .write_address({write_half, write_index_high[e]}),
      .write_data(write_high[e]),
      .read_address({read_half, read_beat}), .read_data(frame_high[e])
    );
  end

  // Coefficients, in the sample stage
  logic [TAPS-1:0][17:0] coefficient;

  pfb_coefficient_rom #(.COEFFICIENT_BITS(COEFFICIENT_BITS)) coefficient_rom (
    .clk, .phase(stage_beat[SAMPLE_STAGE-2]), .coefficient
  );

  // Taps, all valid in the tap stage. Lanes 2 and up copy taps of lane e-2,
  // and the array is split so that lint does not see a combinational loop.
  logic [35:0] tap [P][TAPS] /* verilator split_var */;

  for (genvar e = 0; e < P; e++) begin : lane_tap
    assign tap[e][0] = frame_low[e];
    if (e > 0) begin : from_lane
      assign tap[e][1] = frame_high[e-1];
    end
    for (genvar i = 2; i < TAPS; i++) begin : older
      if (e > 1) begin : from_lane
        assign tap[e][i] = tap[e-2][i-2];
      end
    end
  end

  // Delay memories of lane 0 tap 1 and of lanes 0 and 1 taps 2 to 11,
  // written in the tap stage and read a superframe later
  pfb_memory #(.WIDTH(36), .DEPTH(128)) high_delay (
    .clk,
    .write_enable(stage_valid[TAP_STAGE]), .write_address(stage_beat[TAP_STAGE]),
    .write_data(frame_high[P-1]),
    .read_address(read_beat), .read_data(tap[0][1])
  );

  for (genvar e = 0; e < 2; e++) begin : delay_lane
    for (genvar i = 2; i < TAPS; i++) begin : delay_tap
      pfb_memory #(.WIDTH(36), .DEPTH(128)) delay (
        .clk,
        .write_enable(stage_valid[TAP_STAGE]), .write_address(stage_beat[TAP_STAGE]),
        .write_data(tap[e + P - 2][i-2]),
        .read_address(read_beat), .read_data(tap[e][i])
      );
    end
  end

  // Lane sums. The shifts and the exponent of a superframe are taken as its
  // first beat reaches the taps.
  logic [P-1:0][25:0] lane_re, lane_im;

  for (genvar e = 0; e < P; e++) begin : lane
    logic [4:0]            tap_shift [TAPS];
    logic signed [4:0]     lane_exponent [TAP_STAGE:SAMPLE_STAGE];
    logic [TAPS-1:0][17:0] aligned_re, aligned_im;

    always_ff @(posedge clk) begin
      if (stage_valid[TAP_STAGE-1] && stage_beat[TAP_STAGE-1] == '0) begin
        for (int i = 0; i < TAPS; i++) tap_shift[i] <= read_shift[e][i];
        lane_exponent[TAP_STAGE] <= read_exponent[e];
      end
      for (int k = TAP_STAGE + 1; k <= SAMPLE_STAGE; k++) lane_exponent[k] <= lane_exponent[k-1];
    end

    for (genvar i = 0; i < TAPS; i++) begin : tap_align
      pfb_align align (
        .clk, .tap(tap[e][i]), .shift(tap_shift[i]),
        .aligned_re(aligned_re[i]), .aligned_im(aligned_im[i])
      );
    end

    pfb_tap_sum #(.COEFFICIENT_BITS(COEFFICIENT_BITS)) sum_re (
      .clk, .sample(aligned_re), .coefficient, .exponent(lane_exponent[SAMPLE_STAGE]),
      .live(stage_live[SAMPLE_STAGE][e]), .sum(lane_re[e])
    );

    pfb_tap_sum #(.COEFFICIENT_BITS(COEFFICIENT_BITS)) sum_im (
      .clk, .sample(aligned_im), .coefficient, .exponent(lane_exponent[SAMPLE_STAGE]),
      .live(stage_live[SAMPLE_STAGE][e]), .sum(lane_im[e])
    );
  end

  // Reorder write, a clock after the sums. Lane e's sample r is sample
  // e*128 + r of the superframe and goes to bank (e*STRIDE + r) mod P at
  // address (e*128 + r) / P. Both are counted along the beats.
  function automatic logic [LANE_BITS-1:0] lane_of_bank(int bank, logic [LANE_BITS-1:0] phase);
    lane_of_bank = '0;
    for (int e = 0; e < P; e++)
      if ((e * STRIDE + int'(phase)) % P == bank) lane_of_bank = LANE_BITS'(e);
  endfunction

  // Position of the beat in the sum stage, counted from its predecessor,
  // since the beats of a superframe are consecutive
  logic [LANE_BITS-1:0]        beat_phase, following_phase;
  logic [P-1:0][6:0]           lane_address;
  logic [P-1:0][LANE_BITS-1:0] lane_remainder, bank_lane;

  assign following_phase = beat_phase == LANE_BITS'(P - 1) ? '0 : beat_phase + 1'b1;

  always_ff @(posedge clk) begin
    if (stage_beat[SUM_STAGE-1] == '0) begin
      beat_phase <= '0;
      for (int e = 0; e < P; e++) begin
        lane_address[e] <= 7'(e * 128 / P);
        lane_remainder[e] <= LANE_BITS'(e * 128 % P);
      end
      for (int b = 0; b < P; b++) bank_lane[b] <= lane_of_bank(b, '0);
    end else begin
      beat_phase <= following_phase;
      for (int e = 0; e < P; e++) begin
        if (lane_remainder[e] == LANE_BITS'(P - 1)) begin
          lane_address[e] <= lane_address[e] + 7'd1;
          lane_remainder[e] <= '0;
        end else begin
          lane_remainder[e] <= lane_remainder[e] + 1'b1;
        end
      end
      for (int b = 0; b < P; b++) bank_lane[b] <= lane_of_bank(b, following_phase);
    end
  end

  logic               bank_write_valid, bank_write_half;
  logic [6:0]         bank_write_beat;
  logic [P-1:0][51:0] bank_write_data;
  logic [P-1:0][6:0]  bank_write_address;

  always_ff @(posedge clk) begin
    bank_write_valid <= stage_valid[SUM_STAGE] && !rst;
    bank_write_beat <= stage_beat[SUM_STAGE];
    bank_write_half <= stage_half[SUM_STAGE];
    for (int b = 0; b < P; b++) begin
      bank_write_data[b] <= {lane_re[bank_lane[b]], lane_im[bank_lane[b]]};
      bank_write_address[b] <= lane_address[bank_lane[b]];
    end
  end

  // Output sequencer
  logic       output_pending, output_active, output_half, pending_half;
  logic [6:0] output_countdown, output_beat;
  logic [$clog2(LIVE_BEAT+1)-1:0] output_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_pending <= 1'b0;
      output_countdown <= '0;
      pending_half <= 1'b0;
      output_active <= 1'b0;
      output_beat <= '0;
      output_half <= 1'b0;
      output_count <= '0;
    end else begin
      if (bank_write_valid && bank_write_beat == '0) begin
        output_pending <= 1'b1;
        output_countdown <= 7'(OUTPUT_DELAY - 1);
        pending_half <= bank_write_half;
      end else if (output_pending) begin
        output_countdown <= output_countdown - 7'd1;
        if (output_countdown == '0) output_pending <= 1'b0;
      end

      if (output_pending && output_countdown == '0) begin
        output_active <= 1'b1;
        output_beat <= '0;
        output_half <= pending_half;
      end else if (output_active) begin
        output_beat <= output_beat + 7'd1;
        if (output_beat == 7'd127) output_active <= 1'b0;
      end

      if (output_active && output_count != ($bits(output_count))'(LIVE_BEAT))
        output_count <= output_count + 1'b1;
    end
  end

  // Reorder banks
  logic [P-1:0][51:0] bank_read_data;

  for (genvar b = 0; b < P; b++) begin : bank
    pfb_memory #(.WIDTH(52), .DEPTH(256)) reorder (
      .clk,
      .write_enable(bank_write_valid), .write_address({bank_write_half, bank_write_address[b]}),
      .write_data(bank_write_data[b]),
      .read_address({output_half, output_beat}), .read_data(bank_read_data[b])
    );
  end

  // Output lanes, the bank data arriving two clocks after the read address
  logic [1:0] output_valid, output_live;
  logic [P-1:0][LANE_BITS-1:0] output_bank [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      output_valid <= '0;
      output_live <= '0;
    end else begin
      output_valid <= {output_valid[0], output_active};
      output_live <= {output_live[0], output_active && output_count == ($bits(output_count))'(LIVE_BEAT)};
    end

    // Sample P*j + l of output beat j sits in bank (l + SKEW*frame) mod P.
    // SKEW is only set when P is a power of two.
    for (int l = 0; l < P; l++)
      output_bank[0][l] <= LANE_BITS'(l + SKEW * (((int'(output_beat) << LANE_BITS) + l) >> 7));
    output_bank[1] <= output_bank[0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_live <= 1'b0;
    end else begin
      out_valid <= output_valid[1];
      if (output_valid[1] && output_live[1]) out_live <= 1'b1;
    end

    for (int l = 0; l < P; l++)
      {out_re[l], out_im[l]} <= bank_read_data[output_bank[1][l]];
  end

endmodule
