// Position of the current beat within its frame
module fft_phase #(
  parameter int WIDTH = 7
) (
  input  logic             clk, rst,
  input  logic             in_valid, in_first,
  output logic [WIDTH-1:0] phase
);

  logic [WIDTH-1:0] count;

  assign phase = (in_valid && in_first) ? '0 : count;

  // The adder works on the register and in_first selects after it, so the
  // count does not wait on the phase LUT and its fanout.
  always_ff @(posedge clk) begin
    if (rst) count <= '0;
    else if (in_valid && in_first) count <= WIDTH'(1);
    else count <= count + 1'b1;
  end

endmodule
