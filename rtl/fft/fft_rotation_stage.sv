// Twiddle rotation of both lanes after radix-4 stage STAGE
//
// At this point the upper lane carries output digit k = hi and the lower lane
// k = hi + 2, where hi is phase bit 8-2*STAGE and the low phase bits are n.
// Both lanes go through a rotator by m = n*k*4^(STAGE-1) on every beat, and
// m = 0 and m = 64 need no bypass because the rotator gives them exactly. The
// beat position is counted from markers four clocks ahead of the data and
// registered, so the twiddles leave the ROMs together with their data and the
// markers, which come from the commutator's RAM, reach the indices through a
// register.
module fft_rotation_stage #(
  parameter int STAGE = 1
) (
  input  logic        clk, rst,
  input  logic        in_valid, in_first,
  input  logic        early_valid, early_first, // in_valid and in_first four clocks ahead
  input  logic [71:0] in_data,            // upper re, upper im, lower re, lower im
  output logic        out_valid, out_first,
  output logic [71:0] out_data
);

  localparam int STRIDE = 4 ** (STAGE - 1);
  localparam int INDEX_WIDTH = 10 - 2 * STAGE;
  localparam int N_WIDTH = 8 - 2 * STAGE;
  localparam int LATENCY = 5;

  logic [6:0] early_phase, phase;
  fft_phase position (.clk, .rst, .in_valid(early_valid), .in_first(early_first), .phase(early_phase));

  always_ff @(posedge clk) phase <= early_phase;

  // twiddle indices in units of STRIDE
  logic                   hi;
  logic [N_WIDTH-1:0]     n;
  logic [INDEX_WIDTH-1:0] upper_index, lower_index;

  assign hi = phase[N_WIDTH];
  assign n = phase[N_WIDTH-1:0];
  assign upper_index = hi ? INDEX_WIDTH'(n) : '0;
  assign lower_index = INDEX_WIDTH'({n, 1'b0}) + upper_index;

  logic [17:0] upper_wr, upper_wi, lower_wr, lower_wi;

  fft_twiddle_rom #(.STRIDE(STRIDE)) upper_rom (
    .clk, .index(upper_index), .wr(upper_wr), .wi(upper_wi));
  fft_twiddle_rom #(.STRIDE(STRIDE)) lower_rom (
    .clk, .index(lower_index), .wr(lower_wr), .wi(lower_wi));

  fft_rotator upper_rotator (
    .clk, .in_re(in_data[71:54]), .in_im(in_data[53:36]), .wr(upper_wr), .wi(upper_wi),
    .out_re(out_data[71:54]), .out_im(out_data[53:36]));
  fft_rotator lower_rotator (
    .clk, .in_re(in_data[35:18]), .in_im(in_data[17:0]), .wr(lower_wr), .wi(lower_wi),
    .out_re(out_data[35:18]), .out_im(out_data[17:0]));

  fft_markers #(.LATENCY(LATENCY)) markers (
    .clk, .rst, .in_valid, .in_first, .out_valid, .out_first);

endmodule
