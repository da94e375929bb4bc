// One frame of the tone rule: host change, crossing start, counter advance.
// The state and the host-table entry of the frame go in, and four clocks later
// the frame as the engine needs it and the state for the next frame come out.
// A chain of P of these evaluates one superframe, one tone per clock.
module tone_frame_rule
  import tone_pkg::*;
(
  input  logic        clk,
  input  tone_state_t state_in,
  input  logic        gen_valid_in,
  input  comb_pkg::tone_entry_t entry_in,
  input  logic [7:0]  generation_in,
  output tone_frame_t frame_out,
  output tone_state_t state_out
);

  localparam logic signed [31:0] CROSS_THRESHOLD = 32'sd9437184;
  localparam logic signed [31:0] STEP_LIMIT = 32'sd524288;

  // Differences and compares

  tone_state_t           state_1;
  comb_pkg::tone_entry_t entry_1;
  logic [7:0]  generation_1;
  logic        gen_valid_1;
  logic        gen_match_1;
  logic [31:0] diff_1;
  logic [7:0]  entry_bin_1;
  logic [7:0]  keep_offset_1;
  logic [7:0]  step_offset_1;

  always_ff @(posedge clk) begin
    state_1 <= state_in;
    entry_1 <= entry_in;
    generation_1 <= generation_in;
    gen_valid_1 <= gen_valid_in;
    gen_match_1 <= gen_valid_in && state_in.gen == generation_in;
    diff_1 <= entry_in.freq - state_in.freq;
    entry_bin_1 <= entry_in.freq[31:24] + 8'(entry_in.freq[23]);
    // offset from home for the current frequency and for a step to the entry's
    keep_offset_1 <= state_in.freq[31:24] - state_in.home;
    step_offset_1 <= entry_in.freq[31:24] - state_in.home;
  end

  // Host change decision

  logic free_1, change_1, small_1, switch_due_1;
  logic signed [31:0] keep_offset_full, step_offset_full;

  assign free_1 = state_1.cross_count == 5'd0 && state_1.fade == FADE_NONE;
  assign change_1 = free_1 && !gen_match_1;
  assign small_1 = $signed(diff_1) >= -STEP_LIMIT && $signed(diff_1) <= STEP_LIMIT;
  assign switch_due_1 = state_1.fade == FADE_SWITCH;
  assign keep_offset_full = $signed({keep_offset_1, state_1.freq[23:0]});
  assign step_offset_full = $signed({step_offset_1, entry_1.freq[23:0]});

  typedef struct packed {
    logic [31:0] freq;
    logic [31:0] phase;
    logic [15:0] amp_i;
    logic [15:0] amp_q;
    logic [15:0] delta;
  } loaded_t;

  tone_state_t state_2;
  loaded_t     entry_2;
  logic [7:0] generation_2;
  logic [7:0] entry_bin_2;
  logic act_disable, act_start, act_step, act_far, act_switch_on, act_switch_off;
  logic keep_up, keep_down, step_up, step_down;

  always_ff @(posedge clk) begin
    state_2 <= state_1;
    entry_2 <= '{entry_1.freq, entry_1.phase, entry_1.amp_i, entry_1.amp_q, entry_1.delta};
    generation_2 <= generation_1;
    entry_bin_2 <= entry_bin_1;
    act_switch_on <= switch_due_1 && entry_1.enable;
    act_switch_off <= switch_due_1 && !entry_1.enable;
    act_disable <= change_1 && !entry_1.enable;
    act_start <= change_1 && entry_1.enable && (!state_1.en || !gen_valid_1);
    act_step <= change_1 && entry_1.enable && state_1.en && gen_valid_1 && small_1;
    act_far <= change_1 && entry_1.enable && state_1.en && gen_valid_1 && !small_1;
    keep_up <= keep_offset_full > CROSS_THRESHOLD;
    keep_down <= keep_offset_full < -CROSS_THRESHOLD;
    step_up <= step_offset_full > CROSS_THRESHOLD;
    step_down <= step_offset_full < -CROSS_THRESHOLD;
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
  end

  // Frame view and state advance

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
