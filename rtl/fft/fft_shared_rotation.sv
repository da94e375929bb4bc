// Rotation after radix-4 stage 3 on one shared rotator
//
// In each group of eight beats the lower lane needs a true rotation on beats
// 1, 3, 5, 6 and 7 and the upper lane on beats 5, 6 and 7. The upper values
// of beats 5 to 7 wait 3, 4 and 5 clocks and take the free rotator slots on
// beats 0, 2 and 4 of the next group. Everything leaves 14 clocks after it
// came in, with m = 0 passed through and m = 64 turned by +j. The rotator
// knows its five twiddles and needs no multiplier, and its results wait in
// LUT RAM rather than registers.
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

  // deferred upper values
  // Beats 5 to 7 write entries 1 to 3 and beats 0, 2 and 4 read them back.
  (* ram_style = "distributed" *) logic [35:0] deferred [4];
  logic [35:0] deferred_upper;

  always_ff @(posedge clk)
    if (slot[2] && slot[1:0] != 2'd0) deferred[slot[1:0]] <= upper;

  assign deferred_upper = deferred[2'(slot[2:1] + 2'd1)];

  // rotator slot: operand and twiddle index m/16
  logic [35:0] operand;
  logic [3:0]  index;

  always_comb begin
    case (slot)
      3'd0:    index = 4'd1;
      3'd1:    index = 4'd2;
      3'd2:    index = 4'd2;
      3'd3:    index = 4'd6;
      3'd4:    index = 4'd3;
      3'd5:    index = 4'd3;
      3'd6:    index = 4'd6;
      default: index = 4'd9;
    endcase
    operand = slot[0] || slot[2:1] == 2'd3 ? lower : deferred_upper;
  end

  logic [17:0] rotated_re, rotated_im;
  fft_fixed_rotator rotator (
    .clk, .in_re(operand[35:18]), .in_im(operand[17:0]), .index,
    .out_re(rotated_re), .out_im(rotated_im));

  // rotator results
  // Both lanes read them from LUT RAM, the lower lane six clocks after the
  // rotator gave them and the upper lane of beats 5, 6 and 7 three, two and
  // one clocks after. That is 8 - late_slot entries back, so the upper lane
  // reads entry result_write + late_slot.
  (* ram_style = "distributed" *) logic [35:0] results [8];
  logic [2:0]  result_write, result_read;
  logic [35:0] lower_result, upper_result;
  logic [2:0]  late_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      result_write <= '0;
      result_read <= 3'd2;
    end else begin
      result_write <= result_write + 1'b1;
      result_read <= result_read + 1'b1;
    end
    results[result_write] <= {rotated_re, rotated_im};
  end

  assign lower_result = results[result_read];
  assign upper_result = results[result_write + late_slot];

  // both lanes also pass straight through
  logic [71:0] bypass;
  fft_delay #(.WIDTH(72), .DEPTH(LATENCY - 1)) pass (.clk, .rst, .in_data, .out_data(bypass));

  logic late_valid, late_first;
  fft_markers #(.LATENCY(LATENCY - 1)) late_markers (
    .clk, .rst, .in_valid, .in_first, .out_valid(late_valid), .out_first(late_first));

  fft_phase #(.WIDTH(3)) late_position (
    .clk, .rst, .in_valid(late_valid), .in_first(late_first), .phase(late_slot));

  fft_markers #(.LATENCY(1)) output_markers (
    .clk, .rst, .in_valid(late_valid), .in_first(late_first), .out_valid, .out_first);

  // pick each lane's result by the beat it came in on
  always_ff @(posedge clk) begin
    if (late_slot >= 3'd5) out_data[71:36] <= upper_result;
    else out_data[71:36] <= bypass[71:36];

    case (late_slot)
      3'd0, 3'd4: out_data[35:0] <= bypass[35:0];
      3'd2:       out_data[35:0] <= {-bypass[17:0], bypass[35:18]};
      default:    out_data[35:0] <= lower_result;
    endcase
  end

endmodule
