// Tone stage: host-table banks, the offset-target table, commit scheduling,
// the state RAM and P engines. Tone t is read on clock t of every superframe,
// together with its frame-0 host entry and, in a superframe that applies
// offsets, its target. A chain of P frame rules takes it through the frames S
// to S+P-1, each rule reading its own host entry when it starts. Engine e
// computes frame S+e, and the state after frame S+P-1 is written back long
// before the next superframe reads it.
//
// Pipeline, counted in syn clocks from the clock that presents tone t to the
// RAMs:
//   3            offset update against the target started
//   4            state, update and frame 0's host entry selected
//   2 + 4*e      host entry of a later frame e read, ready at 4 + 4*e
//   4 + 4*(e+1)  frame rule e done, and the last rule's state written back
//   4 + 4*P      every engine starts, engine e's lookups having waited
//                4*(P-1-e) and its amplitudes waiting in the engine
//   5 + 4*P      status of the tone's P frames on the outputs
//   23 + 4*P     u and v on the outputs (31 at P=2, 35 at P=3)
module tone_path
  import tone_pkg::*;
#(
  parameter int P = 2
) (
  input  logic ctrl_clk, ctrl_rst,
  input  logic        table_write,
  input  logic        table_bank,
  input  logic [6:0]  table_tone,
  input  comb_pkg::tone_entry_t table_entry,
  input  logic        target_write = 1'b0,
  input  logic [1:0]  target_bank = 2'd0,
  input  logic [6:0]  target_tone = 7'd0,
  input  logic [28:0] target_value = '0,
  input  logic        target_updated = 1'b0,
  input  logic        commit_valid,
  input  logic        commit_timed,
  input  logic [23:0] commit_frame,
  input  logic        commit_host = 1'b1,
  input  logic        commit_offsets = 1'b0,
  input  logic [1:0]  commit_offset_bank = 2'd0,
  output logic        commit_ready,
  output logic        commit_active_bank,
  output logic        commit_landed,
  output logic        commit_done,
  output logic        commit_late,
  output logic [31:0] commit_landed_frame,
  output logic [7:0]  commit_generation,
  output logic [31:0] frame_count,
  input  logic syn_clk, syn_rst,
  output logic [P-1:0]       tone_valid, tone_first,
  output logic [P-1:0][7:0]  bin_home, bin_other,
  output logic [P-1:0]       other_valid,
  output logic [P-1:0][17:0] u_home_re, u_home_im, v_home_re, v_home_im,
  output logic [P-1:0][17:0] u_other_re, u_other_im, v_other_re, v_other_im,
  output logic               status_valid,
  output logic [6:0]         status_tone,
  output logic [31:0]        status_frame,
  output logic [P-1:0][1:0]  status_fade,
  output logic [P-1:0]       status_switched,
  output logic [P-1:0]       status_fade_in_end,
  output logic [P-1:0]       status_landed,
  output logic [P-1:0][31:0] status_freq
);

  localparam int UPDATE_AT = 3;
  localparam int SELECT_AT = 4;
  localparam int WRITE_AT = SELECT_AT + RULE_LATENCY * P;
  localparam int OUTPUT_AT = WRITE_AT + ENGINE_LATENCY;
  localparam int UPDATE_SPAN = RULE_LATENCY * (P - 1);

  // Commits and superframes

  logic [OUTPUT_AT:1] running;
  logic [6:0]         tone_at [1:SELECT_AT];

  logic [6:0]        tone_index;
  logic [P-1:0]      frame_bank;
  logic [P-1:0][7:0] frame_generation;
  logic [P-1:0]      frame_offsets;
  logic [P-1:0]      frame_landed;
  logic              offsets_read;
  logic [1:0]        offsets_bank;

  tone_commit_control #(.P(P)) commit_control (
    .ctrl_clk, .ctrl_rst,
    .commit_valid, .commit_timed, .commit_frame,
    .commit_host, .commit_offsets, .commit_offset_bank,
    .commit_ready, .commit_active_bank, .commit_landed, .commit_done, .commit_late,
    .commit_landed_frame, .commit_generation, .frame_count,
    .syn_clk, .syn_rst,
    .tone_index, .frame_bank, .frame_generation, .frame_offsets, .frame_landed,
    .offsets_read, .offsets_bank
  );

  // Host table and target table

  // Frame 0's copy is read with the tone's other RAM reads, and the copy of a
  // later frame e 2 + 4e clocks after them, from the bank of the last frame.
  // A frame before the landing takes frame 0's entry, delayed, instead,
  // because ctrl may rewrite the bank it leaves as soon as the landing
  // superframe has been read.
  logic [P-1:0]                     entry_bank;
  logic [P-1:0][6:0]                entry_tone;
  comb_pkg::tone_entry_t [P-1:0]    entry_read;

  tone_host_table #(.COPIES(P)) host_table (
    .ctrl_clk,
    .write(table_write && !ctrl_rst),
    .write_bank(table_bank),
    .write_tone(table_tone),
    .write_entry(table_entry),
    .syn_clk,
    .read_bank(entry_bank),
    .read_tone(entry_tone),
    .read_entry(entry_read)
  );

  assign entry_bank[0] = frame_bank[0];
  assign entry_tone[0] = tone_index;

  tone_target_t target;

  tone_target_table target_table (
    .ctrl_clk,
    .write(target_write && !ctrl_rst),
    .write_bank(target_bank),
    .write_tone(target_tone),
    .write_target({target_updated, target_value}),
    .syn_clk,
    .read(offsets_read),
    .read_bank(offsets_bank),
    .read_tone(tone_index),
    .target
  );

  // State RAM. Every tone is written back during the first superframe after a
  // reset, so a flag for that superframe stands in for a valid bit per tone:
  // while it is set the stored state reads as a stopped tone with an invalid
  // generation, and the RAM needs no clearing sweep.

  // The offset is kept apart and read first, because the offset update needs
  // it a clock before the rest of the state. A tone is written back WRITE_AT
  // clocks after it is read, so the ports never meet and neither RAM needs
  // read-during-write logic.
  localparam int REST_WIDTH = $bits(tone_state_t) - OFFSET_WIDTH;

  (* no_rw_check *)
  logic [OFFSET_WIDTH-1:0] offset_ram [0:127];
  (* no_rw_check *)
  logic [REST_WIDTH-1:0]   rest_ram [0:127];
  logic [OFFSET_WIDTH-1:0] offset_read, offset_stored;
  logic [REST_WIDTH-1:0]   rest_read, rest_stored;
  logic [6:0]              chain_tone;
  logic [6:0]              write_tone;
  logic                    first_superframe;

  always_ff @(posedge syn_clk) begin
    if (running[WRITE_AT] && !syn_rst) begin
      offset_ram[chain_tone] <= rule[P-1].state_after.offset;
      rest_ram[chain_tone] <= rule[P-1].state_after[$bits(tone_state_t)-1:OFFSET_WIDTH];
    end
    offset_read <= offset_ram[tone_index];
    offset_stored <= offset_read;
    rest_read <= rest_ram[tone_at[1]];
    rest_stored <= rest_read;
  end

  always_ff @(posedge syn_clk)
    if (syn_rst)
      first_superframe <= 1'b1;
    else if (tone_index == 7'd127)
      first_superframe <= 1'b0;

  // Tone number and frame parameters alongside the RAM reads

  logic [P-1:0]       bank_at [1:SELECT_AT-1];
  logic [P-1:0][7:0]  generation_at [1:SELECT_AT-1];
  logic [P-1:0]       offsets_at [1:SELECT_AT-1];
  logic               stored_valid_at [1:SELECT_AT-1];

  always_ff @(posedge syn_clk) begin
    if (syn_rst)
      running <= '0;
    else
      running <= {running[OUTPUT_AT-1:1], 1'b1};
  end

  always_ff @(posedge syn_clk) begin
    tone_at[1] <= tone_index;
    bank_at[1] <= frame_bank;
    generation_at[1] <= frame_generation;
    offsets_at[1] <= frame_offsets;
    stored_valid_at[1] <= !first_superframe;
    for (int stage = 2; stage < SELECT_AT; stage++) begin
      bank_at[stage] <= bank_at[stage-1];
      generation_at[stage] <= generation_at[stage-1];
      offsets_at[stage] <= offsets_at[stage-1];
      stored_valid_at[stage] <= stored_valid_at[stage-1];
    end
    for (int stage = 2; stage <= SELECT_AT; stage++)
      tone_at[stage] <= tone_at[stage-1];
  end

  // Offset update from the state at the start of the superframe. It is right
  // for the landing frame too, because the offset changes inside a superframe
  // only at that frame or at a switch, and the rule takes the restarted value
  // after a switch.

  localparam logic [OFFSET_WIDTH-1:0] SLEW = OFFSET_WIDTH'(1 << 19);

  logic [OFFSET_WIDTH-1:0]   offset_early;
  comb_pkg::tone_entry_t     entry_early;
  logic [OFFSET_WIDTH:0]     difference_early;
  logic [OFFSET_WIDTH-1:0]   target_early, above_early, below_early, restarted_early;
  logic                      updated_early;
  logic [OFFSET_WIDTH-1:0]   offset_valid;
  logic [OFFSET_WIDTH-20:0]  target_high;

  assign offset_valid = stored_valid_at[UPDATE_AT-1] ? offset_stored : '0;
  assign target_high = target.value[OFFSET_WIDTH-1:19];

  always_ff @(posedge syn_clk) begin
    offset_early <= offset_valid;
    entry_early <= entry_read[0];
    difference_early <= {target.value[OFFSET_WIDTH-1], target.value} - {offset_valid[OFFSET_WIDTH-1], offset_valid};
    target_early <= target.value;
    above_early <= offset_valid + SLEW;
    below_early <= offset_valid - SLEW;
    if (target_high == '0 || target_high == '1)
      restarted_early <= target.value;
    else
      restarted_early <= target.value[OFFSET_WIDTH-1] ? -SLEW : SLEW;
    updated_early <= target.updated;
  end

  // Entry, generation and update of each frame

  tone_state_t                       state_selected;
  logic                              gen_valid_selected;
  comb_pkg::tone_entry_t             entry_selected;
  logic [P-1:0][7:0]                 generation_selected;
  logic [P-1:0]                      offsets_selected;
  tone_update_t                      update_selected;
  logic                              in_reach;
  logic [OFFSET_WIDTH-19:0]          difference_high;

  assign difference_high = difference_early[OFFSET_WIDTH:19];
  assign in_reach = difference_high == '0 || difference_high == '1;

  always_ff @(posedge syn_clk) begin
    state_selected <= stored_valid_at[SELECT_AT-1] ? {rest_stored, offset_early} : '0;
    gen_valid_selected <= stored_valid_at[SELECT_AT-1];
    entry_selected <= entry_early;
    for (int e = 0; e < P; e++) begin
      generation_selected[e] <= generation_at[SELECT_AT-1][e];
      offsets_selected[e] <= offsets_at[SELECT_AT-1][e];
    end
    update_selected.apply <= updated_early;
    update_selected.restarted <= restarted_early;
    if (in_reach) begin
      update_selected.step <= difference_early[STEP_WIDTH-1:0];
      update_selected.moved <= target_early;
    end else if (difference_early[OFFSET_WIDTH]) begin
      update_selected.step <= -STEP_WIDTH'(1 << 19);
      update_selected.moved <= below_early;
    end else begin
      update_selected.step <= STEP_WIDTH'(1 << 19);
      update_selected.moved <= above_early;
    end
  end

  tone_update_t update_line [1:UPDATE_SPAN];

  always_ff @(posedge syn_clk) begin
    update_line[1] <= update_selected;
    for (int stage = 2; stage <= UPDATE_SPAN; stage++)
      update_line[stage] <= update_line[stage-1];
  end

  // Frame rules and engines, one of each per frame of the superframe

  // Tone numbers at the write-back and at the outputs. Each counts from 0
  // once the pipeline has filled to its point and holds 0 before, as a
  // delayed tone_index would.
  logic [6:0] output_tone;

  always_ff @(posedge syn_clk)
    if (syn_rst) begin
      chain_tone <= '0;
      output_tone <= '0;
    end else begin
      if (running[WRITE_AT])
        chain_tone <= chain_tone + 7'd1;
      if (running[OUTPUT_AT])
        output_tone <= output_tone + 7'd1;
    end

  // Tone number and bank of the later frames' host-table reads
  logic [7:0] read_at [1:P];

  assign read_at[1] = {tone_at[2], bank_at[2][P-1]};

  for (genvar frame = 1; frame < P; frame++) begin : reads
    tone_delay #(.WIDTH(8), .DEPTH(RULE_LATENCY)) read_delay (
      .clk(syn_clk), .in(read_at[frame]), .out(read_at[frame+1])
    );
    assign {entry_tone[frame], entry_bank[frame]} = read_at[frame+1];
  end

  tone_status_t [P-1:0] status_aligned;

  for (genvar frame = 0; frame < P; frame++) begin : rule
    tone_state_t           state_before, state_after;
    logic                  gen_valid_before;
    logic                  cleared_before;
    // the last frame's is not used
    /* verilator lint_off UNUSEDSIGNAL */
    logic                  cleared_after;
    /* verilator lint_on UNUSEDSIGNAL */
    comb_pkg::tone_entry_t entry_delayed;
    logic [7:0]            generation_delayed;
    logic                  offsets_delayed;
    tone_update_t          update;
    tone_frame_t           frame_result;
    tone_lookup_t          lookup_result, engine_input;
    tone_side_t            side_result;
    tone_status_t          status_result;

    tone_update_t update_tap;

    if (frame == 0) begin : first
      assign state_before = state_selected;
      assign gen_valid_before = gen_valid_selected;
      assign cleared_before = 1'b0;
      assign update_tap = update_selected;
    end else begin : later
      assign state_before = rule[frame-1].state_after;
      assign gen_valid_before = 1'b1;
      assign cleared_before = rule[frame-1].cleared_after;
      assign update_tap = update_line[RULE_LATENCY * frame];
    end

    tone_delay #(.WIDTH(9), .DEPTH(RULE_LATENCY * frame)) frame_delay (
      .clk(syn_clk),
      .in({generation_selected[frame], offsets_selected[frame]}),
      .out({generation_delayed, offsets_delayed})
    );

    // Only a frame between the first and the last can come before the landing.
    if (frame == 0) begin : own_entry
      assign entry_delayed = entry_selected;
    end else if (frame == P - 1) begin : new_entry
      assign entry_delayed = entry_read[frame];
    end else begin : old_or_new_entry
      comb_pkg::tone_entry_t entry_old;
      logic                  old_bank_selected, old_bank_delayed;

      always_ff @(posedge syn_clk)
        old_bank_selected <= bank_at[SELECT_AT-1][frame] != bank_at[SELECT_AT-1][P-1];

      tone_delay #(.WIDTH(comb_pkg::TONE_ENTRY_WIDTH + 1), .DEPTH(RULE_LATENCY * frame)) old_entry_delay (
        .clk(syn_clk),
        .in({entry_selected, old_bank_selected}),
        .out({entry_old, old_bank_delayed})
      );

      assign entry_delayed = old_bank_delayed ? entry_old : entry_read[frame];
    end

    assign update = {offsets_delayed && update_tap.apply, update_tap.step, update_tap.moved, update_tap.restarted};

    tone_frame_rule frame_rule (
      .clk(syn_clk),
      .state_in(state_before),
      .gen_valid_in(gen_valid_before),
      .entry_in(entry_delayed),
      .generation_in(generation_delayed),
      .update_in(update),
      .cleared_in(cleared_before),
      .frame_out(frame_result),
      .state_out(state_after),
      .status_out(status_result),
      .cleared_out(cleared_after)
    );

    // The amplitudes and weight index skip the alignment and wait in the
    // engine instead.
    assign lookup_result = '{frame_result.en, frame_result.phi, frame_result.home, frame_result.delta,
                             frame_result.weighted, frame_result.crossing, frame_result.dir};
    assign side_result = '{frame_result.amp_i, frame_result.amp_q, frame_result.weight_index};

    localparam int ALIGN_DEPTH = RULE_LATENCY * (P - 1 - frame);

    tone_delay #(
      .WIDTH($bits(tone_lookup_t) + $bits(tone_status_t)),
      .DEPTH(ALIGN_DEPTH),
      .BLOCK_RAM(ALIGN_DEPTH >= 8)
    ) align (
      .clk(syn_clk),
      .in({lookup_result, status_result}),
      .out({engine_input, status_aligned[frame]})
    );

    tone_engine #(.SIDE_LEAD(ALIGN_DEPTH), .ROM_LATENCY(P == 2 ? 3 : 2)) arithmetic (
      .clk(syn_clk),
      .rst(syn_rst),
      .frame_in(engine_input),
      .side_in(side_result),
      .bin_home(bin_home[frame]),
      .bin_other(bin_other[frame]),
      .other_valid(other_valid[frame]),
      .u_home_re(u_home_re[frame]),
      .u_home_im(u_home_im[frame]),
      .v_home_re(v_home_re[frame]),
      .v_home_im(v_home_im[frame]),
      .u_other_re(u_other_re[frame]),
      .u_other_im(u_other_im[frame]),
      .v_other_re(v_other_re[frame]),
      .v_other_im(v_other_im[frame])
    );

    assign tone_valid[frame] = running[OUTPUT_AT];
    assign tone_first[frame] = running[OUTPUT_AT] && output_tone == 7'd0;
  end

  // Status stream

  always_ff @(posedge syn_clk)
    write_tone <= chain_tone;

  logic [P-1:0] landed_aligned;
  logic [31:0]  status_base;

  tone_delay #(.WIDTH(P), .DEPTH(WRITE_AT)) landed_delay (
    .clk(syn_clk), .in(frame_landed), .out(landed_aligned)
  );

  always_ff @(posedge syn_clk) begin
    status_valid <= running[WRITE_AT] && !syn_rst;
    for (int e = 0; e < P; e++) begin
      status_fade[e] <= status_aligned[e].fade;
      status_switched[e] <= status_aligned[e].switched;
      status_fade_in_end[e] <= status_aligned[e].fade_in_end;
      status_freq[e] <= status_aligned[e].freq;
    end
    status_landed <= landed_aligned;
  end

  assign status_tone = write_tone;
  assign status_frame = status_base;

  always_ff @(posedge syn_clk)
    if (syn_rst)
      status_base <= '0;
    else if (status_valid && status_tone == 7'd127)
      status_base <= status_base + 32'(P);

endmodule
