// Plain register delay, DEPTH clocks (0 is a wire)
module tone_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  /* verilator lint_off UNUSEDSIGNAL */
  // unused when DEPTH is 0
  input  logic             clk,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  if (DEPTH == 0) begin : wire_through
    assign out = in;
  end else begin : registers
    logic [WIDTH-1:0] stages [DEPTH];
    always_ff @(posedge clk) begin
      stages[0] <= in;
      for (int stage = 1; stage < DEPTH; stage++)
        stages[stage] <= stages[stage-1];
    end
    assign out = stages[DEPTH-1];
  end

endmodule
