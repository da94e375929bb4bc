// Tone stage: host-table banks, commit scheduling, the state RAM and P engines.
// Tone t is read on clock t of every superframe, together with its entries in
// both host-table banks. A chain of P frame rules takes it through the frames
// S to S+P-1, engine e computes frame S+e, and the state after frame S+P-1 is
// written back long before the next superframe reads it.
//
// Pipeline, counted in syn clocks from the clock that presents tone t to the
// RAMs:
//   3            state, entries and the bank of each frame selected
//   3 + 4*(e+1)  frame rule e done, so the state is written back at 4 + 4*P
//   3 + 4*P      every engine starts, engine e's frame having waited 4*(P-1-e)
//   22 + 4*P     u and v on the outputs (30 at P=2, 34 at P=3)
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
  input  logic        commit_valid,
  input  logic        commit_timed,
  input  logic [23:0] commit_frame,
  output logic        commit_ready,
  output logic        commit_active_bank,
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
  output logic [P-1:0][17:0] u_other_re, u_other_im, v_other_re, v_other_im
);

  localparam int SELECT_AT = 3;
  localparam int WRITE_AT = SELECT_AT + RULE_LATENCY * P;
  localparam int OUTPUT_AT = WRITE_AT + ENGINE_LATENCY;

  // Commits and superframes

  logic [6:0]        tone_index;
  logic [P-1:0]      frame_bank;
  logic [P-1:0][7:0] frame_generation;

  tone_commit_control #(.P(P)) commit_control (
    .ctrl_clk, .ctrl_rst,
    .commit_valid, .commit_timed, .commit_frame,
    .commit_ready, .commit_active_bank, .commit_done, .commit_late,
    .commit_landed_frame, .commit_generation, .frame_count,
    .syn_clk, .syn_rst,
    .tone_index, .frame_bank, .frame_generation
  );

  // Host table

  comb_pkg::tone_entry_t bank0_entry, bank1_entry;

  tone_host_table host_table (
    .ctrl_clk,
    .write(table_write && !ctrl_rst),
    .write_bank(table_bank),
    .write_tone(table_tone),
    .write_entry(table_entry),
    .syn_clk,
    .read_tone(tone_index),
    .bank0_entry, .bank1_entry
  );

  // State RAM. Every tone is written back during the first superframe after a
  // reset, so a flag for that superframe stands in for a valid bit per tone:
  // while it is set the stored state reads as a stopped tone with an invalid
  // generation, and the RAM needs no clearing sweep.

  tone_state_t state_ram [0:127];
  tone_state_t state_read, state_stored;
  tone_state_t write_state;
  logic [6:0]  write_tone;
  logic        write_enable;
  logic        first_superframe;

  always_ff @(posedge syn_clk) begin
    if (write_enable)
      state_ram[write_tone] <= write_state;
    state_read <= state_ram[tone_index];
    state_stored <= state_read;
  end

  always_ff @(posedge syn_clk)
    if (syn_rst)
      first_superframe <= 1'b1;
    else if (tone_index == 7'd127)
      first_superframe <= 1'b0;

  // Tone number and frame parameters alongside the RAM reads

  logic [OUTPUT_AT:1] running;
  logic [6:0]         tone_at [1:SELECT_AT];
  logic [P-1:0]       bank_at [1:SELECT_AT-1];
  logic [P-1:0][7:0]  generation_at [1:SELECT_AT-1];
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
    stored_valid_at[1] <= !first_superframe;
    for (int stage = 2; stage < SELECT_AT; stage++) begin
      bank_at[stage] <= bank_at[stage-1];
      generation_at[stage] <= generation_at[stage-1];
      stored_valid_at[stage] <= stored_valid_at[stage-1];
    end
    for (int stage = 2; stage <= SELECT_AT; stage++)
      tone_at[stage] <= tone_at[stage-1];
  end

  // Entry and generation of each frame

  tone_state_t                       state_selected;
  logic                              gen_valid_selected;
  comb_pkg::tone_entry_t [P-1:0]     entry_selected;
  logic [P-1:0][7:0]                 generation_selected;

  always_ff @(posedge syn_clk) begin
    state_selected <= stored_valid_at[SELECT_AT-1] ? state_stored : '0;
    gen_valid_selected <= stored_valid_at[SELECT_AT-1];
    for (int e = 0; e < P; e++) begin
      entry_selected[e] <= bank_at[SELECT_AT-1][e] ? bank1_entry : bank0_entry;
      generation_selected[e] <= generation_at[SELECT_AT-1][e];
    end
  end

  // Frame rules and engines, one of each per frame of the superframe

  logic [6:0] chain_tone;
  logic [6:0] output_tone;

  tone_delay #(.WIDTH(7), .DEPTH(WRITE_AT - SELECT_AT)) chain_tone_delay (
    .clk(syn_clk), .in(tone_at[SELECT_AT]), .out(chain_tone)
  );

  tone_delay #(.WIDTH(7), .DEPTH(ENGINE_LATENCY)) output_tone_delay (
    .clk(syn_clk), .in(chain_tone), .out(output_tone)
  );

  for (genvar frame = 0; frame < P; frame++) begin : rule
    tone_state_t           state_before, state_after;
    logic                  gen_valid_before;
    comb_pkg::tone_entry_t entry_delayed;
    logic [7:0]            generation_delayed;
    tone_frame_t           frame_result, engine_input;

    if (frame == 0) begin : first
      assign state_before = state_selected;
      assign gen_valid_before = gen_valid_selected;
    end else begin : later
      assign state_before = rule[frame-1].state_after;
      assign gen_valid_before = 1'b1;
    end

    tone_delay #(.WIDTH(comb_pkg::TONE_ENTRY_WIDTH + 8), .DEPTH(RULE_LATENCY * frame)) entry_delay (
      .clk(syn_clk),
      .in({entry_selected[frame], generation_selected[frame]}),
      .out({entry_delayed, generation_delayed})
    );

    tone_frame_rule frame_rule (
      .clk(syn_clk),
      .state_in(state_before),
      .gen_valid_in(gen_valid_before),
      .entry_in(entry_delayed),
      .generation_in(generation_delayed),
      .frame_out(frame_result),
      .state_out(state_after)
    );

    tone_delay #(.WIDTH($bits(tone_frame_t)), .DEPTH(RULE_LATENCY * (P - 1 - frame))) align (
      .clk(syn_clk), .in(frame_result), .out(engine_input)
    );

    tone_engine arithmetic (
      .clk(syn_clk),
      .rst(syn_rst),
      .frame_in(engine_input),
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

  // Write back

  always_ff @(posedge syn_clk) begin
    write_enable <= running[WRITE_AT] && !syn_rst;
    write_tone <= chain_tone;
    write_state <= rule[P-1].state_after;
  end

endmodule
