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

  // Read pipeline stage of the lane sums
  localparam int SUM_STAGE = 16;

  // The reorder banks are skewed by one per frame when P divides 128, so
  // that the P lanes never write one bank on the same beat.
  localparam int SKEW = (128 % P == 0) ? 1 : 0;
  localparam int STRIDE = (128 + SKEW) % P;

  // Clocks from writing beat 0 into the reorder to reading output beat 0,
  // the smallest for which every sample is written before it is read.
  localparam int OUTPUT_DELAY = 128 - 127 / P;

  if (P < 2 || P > 3) begin : unsupported
    $error("polyphase_filter is built for P = 2 and P = 3");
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

  // Exponent window. While a superframe is written, every lane's largest
  // exponent E and its 12 tap shifts E - e are worked out from the arriving
  // frames and the history. They are taken at the superframe's last beat
  // and held for its read.
  logic signed [4:0] incoming [P];
  logic signed [4:0] history [TAPS-1];
  logic signed [4:0] window [P][TAPS];
  logic signed [4:0] window_pair [P][6];
  logic signed [4:0] window_group [P][3];
  logic signed [4:0] window_top [P];
  logic signed [4:0] window_rest [P];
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

  // Frame S+e-i of tap i, with history[j] holding frame S-1-j
  for (genvar e = 0; e < P; e++) begin : window_lane
    for (genvar i = 0; i < TAPS; i++) begin : window_tap
      if (i <= e) begin : arriving
        assign window[e][i] = incoming[e-i];
      end else begin : earlier
        assign window[e][i] = history[i-e-1];
      end
    end
  end

  always_ff @(posedge clk)
    for (int e = 0; e < P; e++) begin
      for (int g = 0; g < 6; g++) window_pair[e][g] <= larger(window[e][2*g], window[e][2*g+1]);
      for (int g = 0; g < 3; g++) window_group[e][g] <= larger(window_pair[e][2*g], window_pair[e][2*g+1]);
      window_top[e] <= larger(window_group[e][0], window_group[e][1]);
      window_rest[e] <= window_group[e][2];
      next_exponent[e] <= larger(window_top[e], window_rest[e]);
      for (int i = 0; i < TAPS; i++) next_shift[e][i] <= 5'(next_exponent[e] - window[e][i]);
      if (write_last) begin
        read_exponent[e] <= next_exponent[e];
        for (int i = 0; i < TAPS; i++) read_shift[e][i] <= next_shift[e][i];
      end
    end

  // Read pipeline, stage k is k clocks after the read address
  logic [SUM_STAGE:1] stage_valid;
  logic [6:0]         stage_beat [1:SUM_STAGE];
  logic               stage_half [1:SUM_STAGE];
  logic [P-1:0]       stage_live [1:6];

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
    for (int k = 2; k <= 6; k++) stage_live[k] <= stage_live[k-1];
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

  // Coefficients, stage 5, a clock ahead of the lanes for the wide fanout
  logic [TAPS-1:0][17:0] coefficient;

  pfb_coefficient_rom coefficient_rom (.clk, .phase(stage_beat[1]), .coefficient);

  // Taps, all valid in stage 3. Lanes 2 and up copy taps of lane e-2, and
  // the array is split so that lint does not see a combinational loop.
  logic [35:0] tap [P][TAPS] /* verilator split_var */;
  logic [P-1:0][35:0] low_tap, high_tap;

  always_ff @(posedge clk) begin
    low_tap <= frame_low;
    high_tap <= frame_high;
  end

  for (genvar e = 0; e < P; e++) begin : lane_tap
    assign tap[e][0] = low_tap[e];
    if (e > 0) begin : from_lane
      assign tap[e][1] = high_tap[e-1];
    end
    for (genvar i = 2; i < TAPS; i++) begin : older
      if (e > 1) begin : from_lane
        assign tap[e][i] = tap[e-2][i-2];
      end
    end
  end

  // Delay memories of lane 0 tap 1 and of lanes 0 and 1 taps 2 to 11,
  // written in stage 3 and read a superframe later
  logic [35:0] delayed_high, delayed_high_tap;

  pfb_memory #(.WIDTH(36), .DEPTH(128)) high_delay (
    .clk,
    .write_enable(stage_valid[3]), .write_address(stage_beat[3]), .write_data(high_tap[P-1]),
    .read_address(read_beat), .read_data(delayed_high)
  );

  always_ff @(posedge clk) delayed_high_tap <= delayed_high;
  assign tap[0][1] = delayed_high_tap;

  for (genvar e = 0; e < 2; e++) begin : delay_lane
    for (genvar i = 2; i < TAPS; i++) begin : delay_tap
      logic [35:0] delayed, delayed_tap;

      pfb_memory #(.WIDTH(36), .DEPTH(128)) delay (
        .clk,
        .write_enable(stage_valid[3]), .write_address(stage_beat[3]),
        .write_data(tap[e + P - 2][i-2]),
        .read_address(read_beat), .read_data(delayed)
      );

      always_ff @(posedge clk) delayed_tap <= delayed;
      assign tap[e][i] = delayed_tap;
    end
  end

  // Lane sums, stage 16. The shifts and the exponent of a superframe are
  // taken as its first beat reaches the taps.
  logic [P-1:0][25:0] lane_re, lane_im;

  for (genvar e = 0; e < P; e++) begin : lane
    logic [4:0]            tap_shift [TAPS];
    logic signed [4:0]     lane_exponent [3:6];
    logic [TAPS-1:0][17:0] aligned_re, aligned_im, coefficient_lane;

    always_ff @(posedge clk) begin
      if (stage_valid[2] && stage_beat[2] == '0) begin
        for (int i = 0; i < TAPS; i++) tap_shift[i] <= read_shift[e][i];
        lane_exponent[3] <= read_exponent[e];
      end
      for (int k = 4; k <= 6; k++) lane_exponent[k] <= lane_exponent[k-1];
      coefficient_lane <= coefficient;
    end

    for (genvar i = 0; i < TAPS; i++) begin : tap_align
      pfb_align align (
        .clk, .tap(tap[e][i]), .shift(tap_shift[i]),
        .aligned_re(aligned_re[i]), .aligned_im(aligned_im[i])
      );
    end

    pfb_tap_sum sum_re (
      .clk, .sample(aligned_re), .coefficient(coefficient_lane), .exponent(lane_exponent[6]),
      .live(stage_live[6][e]), .sum(lane_re[e])
    );

    pfb_tap_sum sum_im (
      .clk, .sample(aligned_im), .coefficient(coefficient_lane), .exponent(lane_exponent[6]),
      .live(stage_live[6][e]), .sum(lane_im[e])
    );
  end

  // Reorder write, stage 17. Lane e's sample r is sample e*128 + r of the
  // superframe and goes to bank (e*STRIDE + r) mod P at address
  // (e*128 + r) / P. Both are counted along the beats.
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
