// Rotation after radix-4 stage 3 on one shared rotator
//
// In each group of eight beats the lower lane needs a true rotation on beats
// 1, 3, 5, 6 and 7 and the upper lane on beats 5, 6 and 7. The upper values
// of beats 5 to 7 wait 3, 4 and 5 clocks and take the free rotator slots on
// beats 0, 2 and 4 of the next group. Everything leaves 14 clocks after it
// came in, with m = 0 passed through and m = 64 turned by +j. The rotator
// knows its five twiddles and needs no multiplier.
module fft_shared_rotation (
  input  logic        clk, rst,
  input  logic        in_valid, in_first,
  input  logic [71:0] in_data,            // upper re, upper im, lower re, lower im
  output logic        out_valid, out_first,
  output logic [71:0] out_data
);

  localparam int LATENCY = 14;

  // A frame that starts one to four clocks after the previous one ended, off
  // the 8-beat grid, takes the slots of the deferred upper values and corrupts
  // the previous frame's last group. Superframes keep frames 128 clocks apart.
  logic [2:0] slot;
  fft_phase #(.WIDTH(3)) position (.clk, .rst, .in_valid, .in_first, .phase(slot));

  logic [35:0] upper, lower;
  assign {upper, lower} = in_data;

  // upper lane history for the deferred rotations
  logic [35:0] upper_history [1:5];

  always_ff @(posedge clk) begin
    upper_history[1] <= upper;
    for (int i = 2; i <= 5; i++) upper_history[i] <= upper_history[i-1];
  end

  // rotator slot: operand and twiddle index m/16
  logic [35:0] operand;
  logic [3:0]  index;

  always_comb begin
    case (slot)
      3'd0:    begin operand = upper_history[3]; index = 4'd1; end
      3'd1:    begin operand = lower;            index = 4'd2; end
      3'd2:    begin operand = upper_history[4]; index = 4'd2; end
      3'd3:    begin operand = lower;            index = 4'd6; end
      3'd4:    begin operand = upper_history[5]; index = 4'd3; end
      3'd5:    begin operand = lower;            index = 4'd3; end
      3'd6:    begin operand = lower;            index = 4'd6; end
      default: begin operand = lower;            index = 4'd9; end
    endcase
  end

  logic [17:0] rotated_re, rotated_im;
  fft_fixed_rotator rotator (
    .clk, .in_re(operand[35:18]), .in_im(operand[17:0]), .index,
    .out_re(rotated_re), .out_im(rotated_im));

  // rotator results held for up to five clocks
  logic [35:0] rotated [0:5];

  always_comb rotated[0] = {rotated_re, rotated_im};

  always_ff @(posedge clk) begin
    for (int i = 1; i <= 5; i++) rotated[i] <= rotated[i-1];
  end

  // both lanes also pass straight through
  logic [71:0] bypass;
  fft_delay #(.WIDTH(72), .DEPTH(LATENCY - 1)) pass (.clk, .rst, .in_data, .out_data(bypass));

  logic late_valid, late_first;
  fft_markers #(.LATENCY(LATENCY - 1)) late_markers (
    .clk, .rst, .in_valid, .in_first, .out_valid(late_valid), .out_first(late_first));

  logic [2:0] late_slot;
  fft_phase #(.WIDTH(3)) late_position (
    .clk, .rst, .in_valid(late_valid), .in_first(late_first), .phase(late_slot));

  fft_markers #(.LATENCY(1)) output_markers (
    .clk, .rst, .in_valid(late_valid), .in_first(late_first), .out_valid, .out_first);

  // pick each lane's result by the beat it came in on
  always_ff @(posedge clk) begin
    case (late_slot)
      3'd5:    out_data[71:36] <= rotated[2];
      3'd6:    out_data[71:36] <= rotated[1];
      3'd7:    out_data[71:36] <= rotated[0];
      default: out_data[71:36] <= bypass[71:36];
    endcase

    case (late_slot)
      3'd0, 3'd4: out_data[35:0] <= bypass[35:0];
      3'd2:       out_data[35:0] <= {-bypass[17:0], bypass[35:18]};
      default:    out_data[35:0] <= rotated[5];
    endcase
  end

endmodule
