// Reports whether a foreign clock is toggling, seen from the local clock
module comb_clock_monitor #(
  parameter int TIMEOUT_CYCLES = 64
) (
  input  logic watched_clk,
  input  logic clk, rst,
  output logic present
);
  // Free-running divider with no reset, because the watched clock's own
  // domain may still be in reset. The divided square wave is slow enough to
  // be sampled without aliasing even when both clocks share one frequency.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge watched_clk)
    divider <= divider + 1'b1;

  // Edges seen locally
  logic divided_level, last_level;

  comb_bit_synchronizer divided_sync (.clk, .in_level(divider[3]), .out_level(divided_level));

  localparam int COUNT_WIDTH = $clog2(TIMEOUT_CYCLES + 1);

  logic [COUNT_WIDTH-1:0] quiet_cycles;

  always_ff @(posedge clk) begin
    last_level <= divided_level;
    if (rst) begin
      quiet_cycles <= '0;
      present <= 1'b0;
    end else if (divided_level != last_level) begin
      quiet_cycles <= '0;
      present <= 1'b1;
    end else if (quiet_cycles == COUNT_WIDTH'(TIMEOUT_CYCLES)) begin
      present <= 1'b0;
    end else begin
      quiet_cycles <= quiet_cycles + 1'b1;
    end
  end
endmodule
