// 256-point inverse FFT, one engine, two points per clock
//
// The flow graph is radix-4 decimation in frequency, built as eight radix-2
// butterflies on two lanes with delay commutators between them, so each
// radix-4 stage is a plain butterfly and a butterfly with the +j turn. Both
// lanes are rotated after radix-4 stages 1 to 3. Beat t of the result carries
// x[d] and x[d+128] with d the 7-bit reversal of t.
module ifft256 (
  input  logic        clk, rst,
  input  logic        in_valid, in_first,
  input  logic [17:0] in_a_re, in_a_im, in_b_re, in_b_im,
  input  logic [4:0]  in_exponent,          // frame exponent, held with in_first
  output logic        out_valid, out_first,
  output logic [4:0]  out_exponent,
  output logic [7:0]  out_index_a, out_index_b,
  output logic [17:0] out_a_re, out_a_im, out_b_re, out_b_im
);

  // Node i carries both lanes between the units of the chain.
  localparam int NODES = 19;
  localparam int LAST = NODES - 1;

  logic [NODES-1:0] valid, first;
  logic [71:0]      data [NODES];

  // input register
  fft_markers #(.LATENCY(1)) input_markers (
    .clk, .rst, .in_valid, .in_first, .out_valid(valid[0]), .out_first(first[0]));

  always_ff @(posedge clk) data[0] <= {in_a_re, in_a_im, in_b_re, in_b_im};

  // radix-4 stages: butterfly, commutator, butterfly with turn, rotation, commutator
  // The rotations after stages 1 and 2 are three clocks shorter than the
  // data would take waiting for their ROMs, and the quarter commutator of
  // stage 2 spends the six clocks in LUT RAM, so the total stays 174.
  for (genvar stage = 1; stage <= 4; stage++) begin : radix4
    localparam int BASE = 5 * (stage - 1);

    // Only the rotations after stages 1 and 2 use the early markers, and
    // only the turned butterflies the markers a clock ahead.
    /* verilator lint_off UNUSEDSIGNAL */
    logic half_early_valid, half_early_first, quarter_early_valid, quarter_early_first;
    logic half_next_valid, half_next_first, quarter_next_valid, quarter_next_first;
    /* verilator lint_on UNUSEDSIGNAL */

    fft_butterfly #(.TURN_BIT(-1)) first_butterfly (
      .clk, .rst, .in_valid(valid[BASE]), .in_first(first[BASE]), .next_valid(1'b0), .next_first(1'b0),
      .in_data(data[BASE]), .out_valid(valid[BASE+1]), .out_first(first[BASE+1]), .out_data(data[BASE+1]));

    fft_commutator #(.DELAY(128 >> (2 * stage - 1)), .BLOCK(stage == 1), .LEAD(stage < 3 ? 3 : 2))
      half_commutator (
      .clk, .rst, .in_valid(valid[BASE+1]), .in_first(first[BASE+1]), .in_data(data[BASE+1]),
      .out_valid(valid[BASE+2]), .out_first(first[BASE+2]),
      .early_valid(half_early_valid), .early_first(half_early_first),
      .next_valid(half_next_valid), .next_first(half_next_first), .out_data(data[BASE+2]));

    fft_butterfly #(.TURN_BIT(8 - 2 * stage)) second_butterfly (
      .clk, .rst, .in_valid(valid[BASE+2]), .in_first(first[BASE+2]),
      .next_valid(half_next_valid), .next_first(half_next_first), .in_data(data[BASE+2]),
      .out_valid(valid[BASE+3]), .out_first(first[BASE+3]), .out_data(data[BASE+3]));

    if (stage < 3) begin : rotation
      fft_rotation_stage #(.STAGE(stage)) rotation (
        .clk, .rst, .in_valid(valid[BASE+3]), .in_first(first[BASE+3]),
        .early_valid(half_early_valid), .early_first(half_early_first), .in_data(data[BASE+3]),
        .out_valid(valid[BASE+4]), .out_first(first[BASE+4]), .out_data(data[BASE+4]));
    end else if (stage == 3) begin : rotation
      fft_shared_rotation rotation (
        .clk, .rst, .in_valid(valid[BASE+3]), .in_first(first[BASE+3]), .in_data(data[BASE+3]),
        .out_valid(valid[BASE+4]), .out_first(first[BASE+4]), .out_data(data[BASE+4]));
    end

    if (stage < 4) begin : quarter
      fft_commutator #(.DELAY(128 >> (2 * stage)), .EXTRA(stage == 2 ? 6 : 0), .BLOCK(stage == 1))
        quarter_commutator (
        .clk, .rst, .in_valid(valid[BASE+4]), .in_first(first[BASE+4]), .in_data(data[BASE+4]),
        .out_valid(valid[BASE+5]), .out_first(first[BASE+5]),
        .early_valid(quarter_early_valid), .early_first(quarter_early_first),
        .next_valid(quarter_next_valid), .next_first(quarter_next_first), .out_data(data[BASE+5]));
    end else begin : no_quarter
      assign {quarter_early_valid, quarter_early_first, quarter_next_valid, quarter_next_first} = '0;
    end
  end

  // frame exponents in flight
  // The pipeline is longer than a frame, so up to two exponents wait here.
  logic [4:0] exponent_queue [2];
  logic       exponent_write, exponent_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      exponent_write <= 1'b0;
      exponent_read <= 1'b0;
    end else begin
      if (in_valid && in_first) exponent_write <= !exponent_write;
      if (valid[LAST] && first[LAST]) exponent_read <= !exponent_read;
    end
    if (in_valid && in_first) exponent_queue[exponent_write] <= in_exponent;
    if (valid[LAST] && first[LAST]) out_exponent <= exponent_queue[exponent_read];
  end

  // output register with the indices

  logic [6:0] phase;
  fft_phase position (.clk, .rst, .in_valid(valid[LAST]), .in_first(first[LAST]), .phase);

  fft_markers #(.LATENCY(1)) output_markers (
    .clk, .rst, .in_valid(valid[LAST]), .in_first(first[LAST]), .out_valid, .out_first);

  always_ff @(posedge clk) begin
    out_index_a <= {1'b0, phase[0], phase[1], phase[2], phase[3], phase[4], phase[5], phase[6]};
    out_index_b <= {1'b1, phase[0], phase[1], phase[2], phase[3], phase[4], phase[5], phase[6]};
    {out_a_re, out_a_im, out_b_re, out_b_im} <= data[LAST];
  end

endmodule
