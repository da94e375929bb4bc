// Loop engine. Each error word updates its tone's integrator and target as it
// arrives, from the newest validated integrator, into the filling side: i into
// the other half of a two-sided RAM, t and updated into a free bank of the tone
// path's offset-target table. A good CRC flips every written tone's side at
// once and hands the bank over as the validated table 8 clocks later.
module tracking_loop (
  input  logic        ctrl_clk, ctrl_rst,

  input  logic        rx_valid,
  input  logic [1:0]  rx_kind,
  input  logic [6:0]  rx_index,
  input  logic [15:0] rx_value,

  input  logic        loop_write,
  input  logic        loop_bank,
  input  logic [6:0]  loop_tone,
  input  logic [15:0] loop_kp,
  input  logic [15:0] loop_ki,
  input  logic [26:0] loop_limit,
  input  logic        loop_enable,
  input  logic        tone_enable,
  input  logic        settings_bank,

  input  logic [127:0] fading,
  input  logic [127:0] settled,
  input  logic         switch_valid,
  input  logic [127:0] switched,
  input  logic         restart,

  input  logic        take,
  input  logic        event_landed,
  output logic        offsets_present,
  output logic [1:0]  offsets_bank,

  output logic        target_write,
  output logic [1:0]  target_bank,
  output logic [6:0]  target_tone,
  output logic [28:0] target_value,
  output logic        target_updated
);

  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_WORD = 2'd1;
  localparam logic [1:0] KIND_GOOD = 2'd2;
  localparam logic [1:0] KIND_DROPPED = 2'd3;
  localparam int VALIDATE_CLOCKS = 8;

  // Loop settings, two banks following the host table

  logic [58:0]  settings_memory [256];
  logic [255:0] loop_runs;

  always_ff @(posedge ctrl_clk)
    if (loop_write)
      settings_memory[{loop_bank, loop_tone}] <= {loop_kp, loop_ki, loop_limit};

  // The settings RAM is never cleared, so a loop runs only from a bank entry
  // written since the control reset
  always_ff @(posedge ctrl_clk)
    if (ctrl_rst)
      loop_runs <= '0;
    else if (loop_write)
      loop_runs[{loop_bank, loop_tone}] <= loop_enable && tone_enable;

  // Inbound frame

  logic         header, word, good, dropped;
  logic         filling;
  logic         frame_bank;
  logic [127:0] frozen;
  logic [1:0]   fill_bank;
  logic [127:0] written;
  logic [127:0] valid_side, zero;
  logic         validating;
  logic [3:0]   validate_count;
  logic [1:0]   validating_bank;
  logic [127:0] validating_updated;
  logic         validate_now;
  logic         has_valid;
  logic [1:0]   valid_bank;
  logic [127:0] valid_updated;
  logic [1:0]   last_bank, previous_bank;
  logic         previous_protected;
  logic [1:0]   free_bank;
  logic         word_active;

  assign header = rx_valid && rx_kind == KIND_HEADER;
  assign word = rx_valid && rx_kind == KIND_WORD && filling;
  assign good = rx_valid && rx_kind == KIND_GOOD && filling;
  assign dropped = rx_valid && rx_kind == KIND_DROPPED;
  assign word_active = loop_runs[{frame_bank, rx_index}] && !frozen[rx_index];
  assign validate_now = validating && validate_count == 4'(VALIDATE_CLOCKS);

  // Bank for a new frame: not the validated one, not one an event may still
  // read, and not the one waiting to become validated
  always_comb begin
    free_bank = 2'd0;
    for (int bank = 3; bank >= 0; bank--)
      if (2'(bank) != valid_bank && 2'(bank) != last_bank
          && !(previous_protected && 2'(bank) == previous_bank)
          && !(validating && 2'(bank) == validating_bank))
        free_bank = 2'(bank);
  end

  // Event at a cutoff, which sees a validation of the same clock
  assign offsets_present = has_valid || validate_now;
  assign offsets_bank = validate_now ? validating_bank : valid_bank;

  logic drop_validated;

  assign drop_validated = switch_valid
                          && ((has_valid && (switched & valid_updated) != '0)
                              || (validate_now && (switched & validating_updated) != '0));

  always_ff @(posedge ctrl_clk) begin
    if (header) begin
      frame_bank <= settings_bank;
      // The status side clears a clock after the restart, too late for a
      // header in the restart clock
      frozen <= restart ? '0 : fading | ~settled;
      fill_bank <= free_bank;
    end
    if (good) begin
      validating_bank <= fill_bank;
      validating_updated <= written;
    end
  end

  // A restart clears everything but a header of the same clock, which is the
  // first of the new run
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      filling <= 1'b0;
      written <= '0;
    end else if (header) begin
      filling <= 1'b1;
      written <= '0;
    end else if (restart || good || dropped) begin
      filling <= 1'b0;
    end else if (word && word_active) begin
      written[rx_index] <= 1'b1;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst || restart) begin
      zero <= '1;
      validating <= 1'b0;
      validate_count <= '0;
      has_valid <= 1'b0;
      valid_bank <= 2'd0;
      valid_side <= '0;
    end else begin
      // Integrators: a good CRC flips every written tone to its new side, and
      // a far-retune switch clears the tone's integrator
      if (good)
        valid_side <= valid_side ^ written;
      zero <= (good ? zero & ~written : zero) | (switch_valid ? switched : '0);

      // Validated table
      if (good) begin
        validating <= 1'b1;
        validate_count <= 4'd1;
      end else if (validating) begin
        validate_count <= validate_count + 4'd1;
        if (validate_now)
          validating <= 1'b0;
      end
      if (take || drop_validated) begin
        has_valid <= 1'b0;
      end else if (validate_now) begin
        has_valid <= 1'b1;
        valid_bank <= validating_bank;
        valid_updated <= validating_updated;
      end
    end
  end

  // Banks handed to events. A bank is written again only after a later event
  // has landed, so the synthesis side never reads a bank that is being written.
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      last_bank <= 2'd1;
      previous_bank <= 2'd2;
      previous_protected <= 1'b0;
    end else begin
      if (take && offsets_present) begin
        last_bank <= offsets_bank;
        previous_bank <= last_bank;
        previous_protected <= 1'b1;
      end else if (event_landed) begin
        previous_protected <= 1'b0;
      end
    end
  end

  // A copy must never rewrite settings that the filling frame has still to
  // read. It starts 128 clocks after the landing that switched banks, so it
  // stays far behind the words.
  logic [7:0] next_word;

  always_ff @(posedge ctrl_clk)
    if (header)
      next_word <= '0;
    else if (word)
      next_word <= 8'(rx_index) + 8'd1;

  always @(posedge ctrl_clk)
    if (!ctrl_rst) begin
      assert (!(header && (free_bank == valid_bank || free_bank == last_bank
                || (previous_protected && free_bank == previous_bank)
                || (validating && free_bank == validating_bank))))
        else $error("no free bank for an inbound frame");
      assert (!(loop_write && filling && loop_bank == frame_bank && 8'(loop_tone) >= next_word))
        else $error("loop settings of tone %0d rewritten before the filling frame read them", loop_tone);
    end

  // Word pipeline, in clocks after the word
  //   1  integrator and settings out of the RAMs
  //   2  products
  //   3  i + (Ki*e >> 4)
  //   4  i' clamped and written to the filling side
  //   5  i' + (Kp*e >> 4)
  //   6  t clamped, on the target ports

  logic [27:0] integrator_memory [256];

  function automatic logic signed [28:0] clamp(input logic signed [28:0] value, input logic [26:0] limit);
    logic signed [28:0] high;
    high = $signed({2'b00, limit});
    if (value > high)
      clamp = high;
    else if (value < -high)
      clamp = -high;
    else
      clamp = value;
  endfunction

  logic [5:1]   stage_valid;
  logic [6:0]   tone_at [1:5];
  logic [1:0]   bank_at [1:5];
  logic [5:1]   active_at;
  logic [4:1]   side_at;
  logic         zero_1;
  logic signed [15:0] error_1;
  logic [58:0]  settings_1;
  logic [27:0]  integrator_1;
  logic [26:0]  limit_at [2:5];
  logic signed [31:0] product_i_2, product_t_2;
  logic signed [27:0] integrator_2;
  logic signed [28:0] sum_i_3;
  logic signed [27:0] proportional_3, proportional_4;
  logic signed [28:0] integrator_4;
  logic signed [28:0] sum_t_5;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[4:1], word};
  end

  always_ff @(posedge ctrl_clk) begin
    settings_1 <= settings_memory[{frame_bank, rx_index}];
    integrator_1 <= integrator_memory[{valid_side[rx_index], rx_index}];
    tone_at[1] <= rx_index;
    bank_at[1] <= fill_bank;
    active_at[1] <= word_active;
    side_at[1] <= !valid_side[rx_index];
    zero_1 <= zero[rx_index];
    error_1 <= $signed(rx_value);

    product_i_2 <= $signed(settings_1[42:27]) * error_1;
    product_t_2 <= $signed(settings_1[58:43]) * error_1;
    integrator_2 <= zero_1 ? '0 : $signed(integrator_1);
    limit_at[2] <= settings_1[26:0];

    sum_i_3 <= 29'(integrator_2) + 29'(product_i_2 >>> 4);
    proportional_3 <= 28'(product_t_2 >>> 4);
    limit_at[3] <= limit_at[2];

    integrator_4 <= clamp(sum_i_3, limit_at[3]);
    proportional_4 <= proportional_3;
    limit_at[4] <= limit_at[3];

    sum_t_5 <= integrator_4 + 29'(proportional_4);
    limit_at[5] <= limit_at[4];

    for (int stage = 2; stage <= 5; stage++) begin
      tone_at[stage] <= tone_at[stage-1];
      bank_at[stage] <= bank_at[stage-1];
      active_at[stage] <= active_at[stage-1];
    end
    for (int stage = 2; stage <= 4; stage++)
      side_at[stage] <= side_at[stage-1];
  end

  always_ff @(posedge ctrl_clk)
    if (stage_valid[4] && active_at[4])
      integrator_memory[{side_at[4], tone_at[4]}] <= 28'(integrator_4);

  // Every word writes its tone's entry, so a validated bank is always whole
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst)
      target_write <= 1'b0;
    else
      target_write <= stage_valid[5];
    target_bank <= bank_at[5];
    target_tone <= tone_at[5];
    target_value <= active_at[5] ? clamp(sum_t_5, limit_at[5]) : '0;
    target_updated <= active_at[5];
  end

endmodule
