// Bin assembler of one engine. We accumulate X[k] = U[k] + conj(V[-k]) directly,
// so a beat adds u to X[b] and conj(v) to X[-b] for its home bin and, when
// valid, for its other bin. A mirror pair shares one pair word, the home and
// other bins always fall in different parity banks, and two sets of banks
// alternate by frame, so the read-out of one frame runs while the next one
// accumulates. The magnitude sum S of the frame sets the exponent e by which
// the read-out shifts X into Xs, with a dither that depends only on the frame
// number and the beat.
//
// Word w (0 to 127) holds X[w] in its low slots and X[-w] in its high slots,
// except word 0, which holds X[0] and X[128]. Bank (set, w[0]) keeps word w at
// address w[6:1]. Read-out beat r reads word -r for Xs[r+128] and, one clock
// earlier, word r for Xs[r], while the other parity bank serves the beats
// either side, so both banks are read every clock. First beat in to first
// beat out is 138 clocks.
module bin_assembler (
  input  logic clk, rst,
  input  logic        in_valid, in_first,
  input  logic [24:0] in_frame,             // frame number modulo 2^25, held with in_first
  input  logic [7:0]  in_bin_home, in_bin_other,
  input  logic        in_other_valid,
  input  logic [17:0] in_u_home_re, in_u_home_im, in_v_home_re, in_v_home_im,
  input  logic [17:0] in_u_other_re, in_u_other_im, in_v_other_re, in_v_other_im,
  output logic        out_valid, out_first,
  output logic [6:0]  out_index,
  output logic [17:0] out_a_re, out_a_im, out_b_re, out_b_im,
  output logic [4:0]  out_exponent          // frame exponent e, signed, held for the frame
);

  // Input registers, index 0 home and 1 other
  logic             beat_valid, beat_first, beat_other_valid;
  logic [1:0]       beat_self_mirror;
  logic [1:0][7:0]  beat_bin;
  logic [1:0][17:0] beat_u_re, beat_u_im, beat_v_re, beat_v_im;

  logic [24:0] beat_frame, part_frame, readout_frame;
  (* local_copy *) logic [24:0] current_frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= in_valid;
      beat_first <= in_valid && in_first;
    end
    beat_frame <= in_frame;
    beat_other_valid <= in_other_valid;
    beat_bin <= {in_bin_other, in_bin_home};
    beat_self_mirror <= {in_bin_other[6:0] == 7'd0, in_bin_home[6:0] == 7'd0};
    beat_u_re <= {in_u_other_re, in_u_home_re};
    beat_u_im <= {in_u_other_im, in_u_home_im};
    beat_v_re <= {in_v_other_re, in_v_home_re};
    beat_v_im <= {in_v_other_im, in_v_home_im};
  end

  // Parts of both bins. The frame markers are identical in every engine, and
  // synthesis would share one flop between engines placed far apart, so each
  // engine is given its own.
  (* local_copy *) logic part_valid, part_first;
  logic             part_other_valid, part_home_odd;
  logic [1:0][5:0]  part_address;
  logic [1:0][75:0] part_slots;        // high im, high re, low im, low re

  always_ff @(posedge clk) begin
    if (rst) begin
      part_valid <= 1'b0;
      part_first <= 1'b0;
    end else begin
      part_valid <= beat_valid;
      part_first <= beat_first;
    end
    part_other_valid <= beat_other_valid;
    part_home_odd <= beat_bin[0][0];
    part_frame <= beat_frame;
  end

  // Magnitude terms of S. We take |x| as x ^ sign plus the sign bit, and the
  // sign bits are added as a count.
  logic [7:0][17:0] term_value;
  logic [7:0]       term_counted, term_negative;
  logic [7:0][16:0] part_magnitude;
  logic [3:0]       part_negatives;

  assign term_value = {beat_v_im[1], beat_v_re[1], beat_u_im[1], beat_u_re[1],
                       beat_v_im[0], beat_v_re[0], beat_u_im[0], beat_u_re[0]};
  assign term_counted = {{4{beat_other_valid}}, 4'b1111};

  for (genvar term = 0; term < 8; term++) begin : terms
    assign term_negative[term] = term_counted[term] && term_value[term][17];

    always_ff @(posedge clk)
      part_magnitude[term] <= term_counted[term] ? term_value[term][16:0] ^ {17{term_value[term][17]}} : '0;
  end

  always_ff @(posedge clk)
    part_negatives <= 4'(term_negative[0]) + 4'(term_negative[1]) + 4'(term_negative[2])
                    + 4'(term_negative[3]) + 4'(term_negative[4]) + 4'(term_negative[5])
                    + 4'(term_negative[6]) + 4'(term_negative[7]);

  for (genvar side = 0; side < 2; side++) begin : sides
    logic [7:0]  bin;
    logic        self_mirror;
    logic [18:0] u_re, u_im, v_re, v_im, own_re, own_im, mirror_re, mirror_im;

    assign bin = beat_bin[side];
    assign self_mirror = beat_self_mirror[side];
    assign u_re = 19'($signed(beat_u_re[side]));
    assign u_im = 19'($signed(beat_u_im[side]));
    assign v_re = 19'($signed(beat_v_re[side]));
    assign v_im = 19'($signed(beat_v_im[side]));

    // Bins 0 and 128 are their own mirrors and take u and conj(v) in one slot
    assign own_re = u_re + (self_mirror ? v_re : 19'd0);
    assign own_im = u_im - (self_mirror ? v_im : 19'd0);
    assign mirror_re = self_mirror ? 19'd0 : v_re;
    assign mirror_im = self_mirror ? 19'd0 : -v_im;

    always_ff @(posedge clk) begin
      // Word -b sits at ~b[6:1], plus one when b is even
      part_address[side] <= bin[7] ? ~bin[6:1] + 6'(!bin[0]) : bin[6:1];
      part_slots[side] <= bin[7] ? {own_im, own_re, mirror_im, mirror_re}
                                 : {mirror_im, mirror_re, own_im, own_re};
    end
  end

  // Frame and read-out sequencing. A frame is the 128 clocks from its first
  // beat, whatever in_valid does, and its read-out starts right after them.
  (* local_copy *) logic frame_open, frame_set, frame_last;
  (* local_copy *) logic [6:0] frame_beat;
  logic       frame_now, set_now;
  logic [6:0] beat_now;
  logic       readout_open, readout_set;
  logic [6:0] readout_beat;

  assign frame_now = part_first || frame_open;
  assign set_now = part_first ? !frame_set : frame_set;
  assign beat_now = part_first ? 7'd0 : frame_beat;

  // frame_last marks beat 127 of a frame that no first beat cuts short. It is
  // decided a clock ahead, from beat 126 and the first beat about to reach
  // part_first, so the read-out's wide enable starts at a register.
  always_ff @(posedge clk)
    frame_last <= !rst && !beat_first && frame_now && beat_now == 7'd126;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_open <= 1'b0;
      frame_set <= 1'b1;
      frame_beat <= '0;
      readout_open <= 1'b0;
      readout_set <= 1'b0;
      readout_beat <= '0;
    end else begin
      frame_open <= frame_now && beat_now != 7'd127;
      frame_set <= set_now;
      frame_beat <= beat_now + 1'b1;

      if (frame_last) begin
        readout_open <= 1'b1;
        readout_set <= set_now;
        readout_beat <= '0;
        readout_frame <= current_frame;
      end else if (readout_open) begin
        readout_open <= readout_beat != 7'd127;
        readout_beat <= readout_beat + 1'b1;
      end
    end
  end

  always_ff @(posedge clk)
    if (part_first) current_frame <= part_frame;

  // Frame sum S
  logic             sum_first, sum_last, quad_last;
  (* local_copy *) logic quad_first;
  logic [3:0][17:0] pair_sum;
  logic [3:0]       pair_negatives;
  logic [1:0][18:0] quad_sum;
  logic [27:0]      frame_sum;
  logic             frame_sum_done;

  always_ff @(posedge clk) begin
    if (!(frame_now && part_valid)) begin
      pair_sum <= '0;
      pair_negatives <= '0;
    end else begin
      pair_sum[0] <= 18'(part_magnitude[0]) + 18'(part_magnitude[1]);
      pair_sum[1] <= 18'(part_magnitude[2]) + 18'(part_magnitude[3]);
      pair_sum[2] <= 18'(part_magnitude[4]) + 18'(part_magnitude[5]);
      pair_sum[3] <= 18'(part_magnitude[6]) + 18'(part_magnitude[7]);
      pair_negatives <= part_negatives;
    end
    sum_first <= part_first;
    sum_last <= frame_last;

    quad_sum[0] <= 19'(pair_sum[0]) + 19'(pair_sum[1]) + 19'(pair_negatives);
    quad_sum[1] <= 19'(pair_sum[2]) + 19'(pair_sum[3]);
    quad_first <= sum_first;
    quad_last <= sum_last;

    frame_sum <= (quad_first ? 28'd0 : frame_sum) + 28'(quad_sum[0]) + 28'(quad_sum[1]);
    frame_sum_done <= quad_last;
  end

  // Frame exponent, held as the shift e + 8. S <= 127 * 2^k with k = e + 10
  // is tested on the seven bits at k, so no wide comparator is needed. S above
  // the range of the specification takes e = 8.
  logic [17:2] sum_fits;
  logic        sum_fits_done;
  logic [4:0]  frame_shift;

  for (genvar k = 2; k <= 17; k++) begin : thresholds
    always_ff @(posedge clk)
      sum_fits[k] <= frame_sum[27:k+7] == '0
                     && (frame_sum[k+6:k] != 7'h7f || frame_sum[k-1:0] == '0);
  end

  always_ff @(posedge clk) begin
    logic [4:0] misses;

    sum_fits_done <= frame_sum_done;
    misses = '0;
    for (int k = 2; k <= 17; k++) misses = misses + 5'(!sum_fits[k]);
    if (sum_fits_done) frame_shift <= misses;
  end

  // Bank ops, indexed [set][parity]
  logic [5:0]            address_for_b, address_for_a;
  logic [1:0][1:0]       bank_write, bank_clear;
  logic [1:0][1:0][5:0]  bank_address;
  logic [1:0][75:0]      parity_addend;
  logic [1:0][1:0][103:0] bank_result;

  // Words -r and r+1
  assign address_for_b = ~readout_beat[6:1] + 6'(!readout_beat[0]);
  assign address_for_a = readout_beat[6:1] + 6'(readout_beat[0]);

  for (genvar parity = 0; parity < 2; parity++) begin : parities
    logic       home_here, valid;
    logic [5:0] address, readout_address;

    assign home_here = part_home_odd == 1'(parity);
    assign valid = frame_now && part_valid && (home_here || part_other_valid);
    assign address = home_here ? part_address[0] : part_address[1];
    assign readout_address = readout_beat[0] == 1'(parity) ? address_for_b : address_for_a;

    always_ff @(posedge clk)
      parity_addend[parity] <= home_here ? part_slots[0] : part_slots[1];

    for (genvar set = 0; set < 2; set++) begin : sets
      always_ff @(posedge clk) begin
        bank_write[set][parity] <= !rst && valid && set_now == 1'(set);
        bank_clear[set][parity] <= !rst && part_first && set_now == 1'(set);
        bank_address[set][parity] <= readout_open && readout_set == 1'(set) ? readout_address : address;
      end

      bin_bank bank (
        .clk, .rst,
        .op_write(bank_write[set][parity]),
        .op_clear(bank_clear[set][parity]),
        .op_address(bank_address[set][parity]),
        .op_addend(parity_addend[parity]),
        .result(bank_result[set][parity])
      );
    end
  end

  // Read-out control delayed to S3
  logic [3:0]       stage_open, stage_first, stage_set;
  logic [3:0][6:0]  stage_beat;
  logic [3:0][31:0] stage_dither;

  // One round of the dither hash per stage, three in all by S3
  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] word;

    word = value ^ (value << 13);
    word = word ^ (word >> 17);
    return word ^ (word << 5);
  endfunction

  always_ff @(posedge clk) begin
    stage_dither[0] <= {readout_frame, readout_beat} ^ 32'h9E3779B9;
    stage_dither[1] <= xorshift(stage_dither[0]);
    stage_dither[2] <= xorshift(stage_dither[1]);
    stage_dither[3] <= xorshift(stage_dither[2]);
  end

  always_ff @(posedge clk) begin
    if (rst) stage_open <= '0;
    else stage_open <= {stage_open[2:0], readout_open};
    stage_first <= {stage_first[2:0], readout_beat == 7'd0};
    stage_set <= {stage_set[2:0], readout_set};
    stage_beat <= {stage_beat[2:0], readout_beat};
  end

  // Pick the slots
  logic [1:0][103:0] readout_result;
  logic [51:0]       high_b, low_a, held_a, picked_a, picked_b;
  logic              picked_open, picked_first;
  logic [6:0]        picked_beat;
  logic [31:0]       picked_dither;

  assign readout_result = stage_set[3] ? bank_result[1] : bank_result[0];
  assign high_b = stage_beat[3][0] ? readout_result[1][103:52] : readout_result[0][103:52];
  assign low_a = stage_beat[3][0] ? readout_result[0][51:0] : readout_result[1][51:0];

  always_ff @(posedge clk) begin
    held_a <= low_a;
    picked_a <= stage_first[3] ? readout_result[0][51:0] : held_a;
    picked_b <= high_b;
    picked_first <= stage_first[3];
    picked_beat <= stage_beat[3];
    picked_dither <= stage_dither[3];
    if (rst) picked_open <= 1'b0;
    else picked_open <= stage_open[3];
  end

  // Shift by the exponent of the frame. A right shift by e + 8 of X * 2^8
  // gives floor(X * 2^-e). Only the 18 bits that are used are built, and a
  // shift of 16 means e = 8, which needs no finer stage.
  function automatic logic [17:0] scaled(input logic [25:0] value, input logic [4:0] shift);
    logic [33:0] wide;
    logic [24:0] by8;
    logic [20:0] by4;
    logic [18:0] by2;
    logic [17:0] by1;

    wide = {value, 8'd0};
    by8 = shift[3] ? wide[32:8] : wide[24:0];
    by4 = shift[2] ? by8[24:4] : by8[20:0];
    by2 = shift[1] ? by4[20:2] : by4[18:0];
    by1 = shift[0] ? by2[18:1] : by2[17:0];
    return shift[4] ? wide[33:16] : by1;
  endfunction

  logic [4:0]       shift_used, dithered_shift, out_shift;
  logic [7:0]       dither_mask;
  logic [3:0][25:0] dithered;
  logic             dithered_open, dithered_first;
  logic [6:0]       dithered_beat;
  logic [3:0][17:0] shifted;
  logic             shifted_open, shifted_first;
  logic [6:0]       shifted_beat;

  // Dither of e low bits for e = 1..8 (shift 9..16), none at or below e = 0.
  // X plus the dither cannot leave 26 bits, because S bounds |X| by
  // 130048 * 2^e.
  always_comb begin
    dither_mask = '0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      dither_mask[bit_index] = shift_used > 5'(8 + bit_index);
  end

  // The exponent of a frame is ready in the very clock its first read-out beat
  // sits in S3, so the sum pipeline must not get longer than the bank pipeline.
  // From there on the shift travels with the data.
  always_ff @(posedge clk) begin
    if (stage_open[3] && stage_first[3]) shift_used <= frame_shift;

    dithered[0] <= picked_a[25:0] + 26'(picked_dither[7:0] & dither_mask);
    dithered[1] <= picked_a[51:26] + 26'(picked_dither[15:8] & dither_mask);
    dithered[2] <= picked_b[25:0] + 26'(picked_dither[23:16] & dither_mask);
    dithered[3] <= picked_b[51:26] + 26'(picked_dither[31:24] & dither_mask);
    dithered_shift <= shift_used;
    dithered_first <= picked_first;
    dithered_beat <= picked_beat;
    if (rst) dithered_open <= 1'b0;
    else dithered_open <= picked_open;

    for (int slot = 0; slot < 4; slot++) shifted[slot] <= scaled(dithered[slot], dithered_shift);
    out_shift <= dithered_shift;
    shifted_first <= dithered_first;
    shifted_beat <= dithered_beat;
    if (rst) shifted_open <= 1'b0;
    else shifted_open <= dithered_open;
  end

  always_ff @(posedge clk) begin
    out_index <= shifted_beat;
    {out_b_im, out_b_re, out_a_im, out_a_re} <= shifted;
    out_exponent <= out_shift - 5'd8;
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
    end else begin
      out_valid <= shifted_open;
      out_first <= shifted_open && shifted_first;
    end
  end

endmodule
