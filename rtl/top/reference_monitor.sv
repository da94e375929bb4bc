// Watches the board reference from the on-chip oscillator. A divide-by-16
// toggle on the reference is brought into the osc domain, and the reference
// is declared lost after LOSS_CLOCKS osc clocks without a toggle. It counts
// as present again once toggles have kept coming, never more than GAP_CLOCKS
// apart, for PRESENT_CLOCKS osc clocks. After a reset it starts out lost.
module reference_monitor #(
  parameter int LOSS_CLOCKS = 64,
  parameter int PRESENT_CLOCKS = 64,
  parameter int GAP_CLOCKS = 8
) (
  input  logic ref_clk,
  input  logic clk, rst,
  output logic lost
);

  // Divider on the reference itself, free-running because nothing on
  // ref_clk has a reset. The toggle is slow enough for the osc clock at
  // either end of its range.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge ref_clk)
    divider <= divider + 1'b1;

  logic toggle_level, last_level;

  comb_bit_synchronizer toggle_sync (.clk, .in_level(divider[3]), .out_level(toggle_level));

  // Quiet and present counts
  localparam int QUIET_WIDTH = $clog2(LOSS_CLOCKS + 1);
  localparam int SEEN_WIDTH = $clog2(PRESENT_CLOCKS + 1);

  logic [QUIET_WIDTH-1:0] quiet;
  logic [SEEN_WIDTH-1:0]  seen;

  always_ff @(posedge clk) begin
    last_level <= toggle_level;
    if (rst) begin
      quiet <= QUIET_WIDTH'(LOSS_CLOCKS);
      seen <= '0;
      lost <= 1'b1;
    end else begin
      if (toggle_level != last_level)
        quiet <= '0;
      else if (quiet != QUIET_WIDTH'(LOSS_CLOCKS))
        quiet <= quiet + 1'b1;

      if (quiet >= QUIET_WIDTH'(GAP_CLOCKS))
        seen <= '0;
      else if (seen != SEEN_WIDTH'(PRESENT_CLOCKS))
        seen <= seen + 1'b1;

      if (quiet == QUIET_WIDTH'(LOSS_CLOCKS))
        lost <= 1'b1;
      else if (seen == SEEN_WIDTH'(PRESENT_CLOCKS))
        lost <= 1'b0;
    end
  end

endmodule
