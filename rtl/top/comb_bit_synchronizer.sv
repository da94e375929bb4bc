// Two-flop synchronizer for a single level
module comb_bit_synchronizer #(
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic in_level,
  output logic out_level
);
  (* async_reg = "true" *) logic [1:0] stages = {2{RESET_VALUE}};

  always_ff @(posedge clk)
    stages <= {stages[0], in_level};

  assign out_level = stages[1];
endmodule
