// One frame of the tone rule: offset update, host change, crossing start and
// counter advance. The state and the host-table entry of the frame go in, and
// four clocks later the frame as the engine needs it, the state for the next
// frame and the frame's status come out. A chain of P of these evaluates one
// superframe, one tone per clock.
module tone_frame_rule
  import tone_pkg::*;
(
  input  logic         clk,
  input  tone_state_t  state_in,
  input  logic         gen_valid_in,
  input  comb_pkg::tone_entry_t entry_in,
  input  logic [7:0]   generation_in,
  input  tone_update_t update_in,
  input  logic         cleared_in,
  output tone_frame_t  frame_out,
  output tone_state_t  state_out,
  output tone_status_t status_out,
  output logic         cleared_out
);

  localparam logic signed [31:0] STEP_LIMIT = 32'sd524288;

  // Offset update and sums

  // The offset always equals the committed offset of the loop rule. Both
  // change only at an update of a tone that is not fading, where a running
  // tone also steps by the same amount, and both are cleared at the switch.
  // So one field holds both, and the entry distance below needs the offset
  // before the update only.
  logic switch_in, apply_in;
  logic [OFFSET_WIDTH-1:0] offset_chosen;
  logic [STEP_WIDTH-1:0]   step_chosen;

  assign switch_in = state_in.fade == FADE_SWITCH;
  assign apply_in = update_in.apply && state_in.fade == FADE_NONE;

  // An offset cleared by a switch earlier in the superframe is zero, and the
  // tone then stopped, so only the restarted value can apply.
  always_comb begin
    if (switch_in)
      offset_chosen = '0;
    else if (apply_in)
      offset_chosen = cleared_in ? update_in.restarted : update_in.moved;
    else
      offset_chosen = state_in.offset;
    step_chosen = apply_in && state_in.en ? update_in.step : '0;
  end

  // entry.freq + offset - freq as one carry-save row and one carry chain
  logic [31:0] distance_x, distance_y, distance_z, distance_sum;
  logic [30:0] distance_carry;

  assign distance_x = entry_in.freq;
  assign distance_y = 32'($signed(state_in.offset));
  assign distance_z = ~state_in.freq;
  assign distance_sum = distance_x ^ distance_y ^ distance_z;
  assign distance_carry = 31'((distance_x & distance_y) | (distance_x & distance_z) | (distance_y & distance_z));

  // The entry as a start or a step takes it, with the offset added
  typedef struct packed {
    logic [31:0] freq;
    logic [31:0] phase;
    logic [15:0] amp_i;
    logic [15:0] amp_q;
    logic [15:0] delta;
  } loaded_t;

  tone_state_t state_1;
  loaded_t     entry_1;
  logic        enable_1;
  logic [7:0]  generation_1;
  logic        gen_valid_1;
  logic        gen_match_1;
  logic [31:0] diff_1;
  logic        switch_1;
  logic        cleared_1;

  always_ff @(posedge clk) begin
    state_1 <= state_in;
    state_1.freq <= state_in.freq + 32'($signed(step_chosen));
    state_1.offset <= offset_chosen;
    entry_1 <= '{entry_in.freq + 32'($signed(offset_chosen)), entry_in.phase, entry_in.amp_i, entry_in.amp_q,
                 entry_in.delta};
    enable_1 <= entry_in.enable;
    generation_1 <= generation_in;
    gen_valid_1 <= gen_valid_in;
    gen_match_1 <= gen_valid_in && state_in.gen == generation_in;
    diff_1 <= distance_sum + {distance_carry, 1'b1};
    switch_1 <= switch_in;
    cleared_1 <= cleared_in || switch_in;
  end

  // Host change decision

  // Offset from home above +9437184 or below -9437184, with the offset split
  // into its bin part and the 24 bits below
  function automatic logic above_up(input logic [7:0] high, input logic [23:0] low);
    return (!high[7] && high != 8'd0) || (high == 8'd0 && low > 24'h900000);
  endfunction

  function automatic logic below_down(input logic [7:0] high, input logic [23:0] low);
    return (high[7] && high != 8'hFF) || (high == 8'hFF && low < 24'h700000);
  endfunction

  logic free_1, change_1, small_1;
  logic [7:0] keep_high_1, step_high_1;

  assign free_1 = state_1.cross_count == 5'd0 && state_1.fade == FADE_NONE;
  assign change_1 = free_1 && !gen_match_1;
  assign small_1 = $signed(diff_1) >= -STEP_LIMIT && $signed(diff_1) <= STEP_LIMIT;
  assign keep_high_1 = state_1.freq[31:24] - state_1.home;
  assign step_high_1 = entry_1.freq[31:24] - state_1.home;

  tone_state_t state_2;
  loaded_t     entry_2;
  logic [7:0] generation_2;
  logic [7:0] entry_bin_2;
  logic act_disable, act_start, act_step, act_far, act_switch_on, act_switch_off;
  logic keep_up, keep_down, step_up, step_down;
  logic cleared_2;

  always_ff @(posedge clk) begin
    state_2 <= state_1;
    entry_2 <= entry_1;
    generation_2 <= generation_1;
    entry_bin_2 <= entry_1.freq[31:24] + 8'(entry_1.freq[23]);
    act_switch_on <= switch_1 && enable_1;
    act_switch_off <= switch_1 && !enable_1;
    act_disable <= change_1 && !enable_1;
    act_start <= change_1 && enable_1 && (!state_1.en || !gen_valid_1);
    act_step <= change_1 && enable_1 && state_1.en && gen_valid_1 && small_1;
    act_far <= change_1 && enable_1 && state_1.en && gen_valid_1 && !small_1;
    keep_up <= above_up(keep_high_1, state_1.freq[23:0]);
    keep_down <= below_down(keep_high_1, state_1.freq[23:0]);
    step_up <= above_up(step_high_1, entry_1.freq[23:0]);
    step_down <= below_down(step_high_1, entry_1.freq[23:0]);
    cleared_2 <= cleared_1;
  end

  // Apply the change and start a crossing

  logic load_entry, load_home, take_generation;
  logic [1:0] fade_2;
  logic [4:0] fcount_2;
  logic go_up, go_down, may_cross;

  assign load_entry = act_start || act_step || act_switch_on;
  assign load_home = act_start || act_switch_on;
  assign take_generation = act_disable || act_start || act_step || act_switch_on || act_switch_off;

  always_comb begin
    fade_2 = state_2.fade;
    fcount_2 = state_2.fcount;
    if (act_far) begin
      fade_2 = FADE_OUT;
      fcount_2 = 5'd1;
    end else if (act_switch_on) begin
      fade_2 = FADE_IN;
      fcount_2 = 5'd1;
    end else if (act_switch_off) begin
      fade_2 = FADE_NONE;
      fcount_2 = 5'd0;
    end
  end

  // A started tone sits within half a bin of its new home, so it never crosses.
  assign may_cross = state_2.en && !act_disable && !act_switch_off && !act_start
                  && state_2.cross_count == 5'd0 && fade_2 == FADE_NONE;
  assign go_up = may_cross && (act_step ? step_up : keep_up);
  assign go_down = may_cross && (act_step ? step_down : keep_down);

  tone_state_t state_3;
  logic        switched_3;
  logic        cleared_3;

  always_ff @(posedge clk) begin
    state_3.en <= (state_2.en || act_start || act_switch_on) && !act_disable && !act_switch_off;
    state_3.phi <= act_start ? entry_2.phase : state_2.phi;
    state_3.freq <= load_entry ? entry_2.freq : state_2.freq;
    state_3.home <= load_home ? entry_bin_2 : state_2.home;
    state_3.amp_i <= load_entry ? entry_2.amp_i : state_2.amp_i;
    state_3.amp_q <= load_entry ? entry_2.amp_q : state_2.amp_q;
    state_3.delta <= load_entry ? entry_2.delta : state_2.delta;
    state_3.cross_count <= (go_up || go_down) ? 5'd1 : state_2.cross_count;
    state_3.dir <= go_up ? 1'b0 : go_down ? 1'b1 : state_2.dir;
    state_3.fade <= fade_2;
    state_3.fcount <= fcount_2;
    state_3.gen <= take_generation ? generation_2 : state_2.gen;
    state_3.offset <= state_2.offset;
    switched_3 <= act_switch_on || act_switch_off;
    cleared_3 <= cleared_2;
  end

  // Frame view, status and state advance

  logic [3:0] weight_index;

  always_comb begin
    if (state_3.cross_count != 5'd0)
      weight_index = 4'(state_3.cross_count - 5'd1);
    else if (state_3.fade == FADE_OUT)
      weight_index = 4'(5'd16 - state_3.fcount);
    else
      weight_index = 4'(state_3.fcount - 5'd1);
  end

  always_ff @(posedge clk) begin
    frame_out.en <= state_3.en;
    frame_out.phi <= state_3.phi;
    frame_out.home <= state_3.home;
    frame_out.amp_i <= state_3.amp_i;
    frame_out.amp_q <= state_3.amp_q;
    frame_out.delta <= state_3.delta;
    frame_out.weighted <= state_3.cross_count != 5'd0 || state_3.fade != FADE_NONE;
    frame_out.crossing <= state_3.cross_count != 5'd0;
    frame_out.dir <= state_3.dir;
    frame_out.weight_index <= weight_index;

    status_out.fade <= state_3.fade;
    status_out.switched <= switched_3;
    status_out.fade_in_end <= state_3.fade == FADE_IN && state_3.fcount == 5'd16;
    status_out.freq <= state_3.freq;
    cleared_out <= cleared_3;

    state_out <= state_3;
    state_out.phi <= state_3.phi + {state_3.freq[24:0], 7'd0};

    if (state_3.cross_count == 5'd16) begin
      state_out.cross_count <= 5'd0;
      state_out.home <= state_3.dir ? state_3.home - 8'd1 : state_3.home + 8'd1;
    end else if (state_3.cross_count != 5'd0) begin
      state_out.cross_count <= state_3.cross_count + 5'd1;
    end

    if (state_3.fade == FADE_OUT || state_3.fade == FADE_IN) begin
      if (state_3.fcount == 5'd16) begin
        state_out.fade <= state_3.fade == FADE_OUT ? FADE_SWITCH : FADE_NONE;
        state_out.fcount <= 5'd0;
      end else begin
        state_out.fcount <= state_3.fcount + 5'd1;
      end
    end
  end

endmodule
