// The other side's reset level and gray pointer, brought into this clock
module dac_pointer_sync (
  input  logic       clk,
  input  logic       other_rst,
  input  logic [4:0] other_gray,
  output logic       reset_seen,
  output logic [4:0] gray_seen,
  output logic [4:0] pointer          // binary
);

  comb_bit_synchronizer #(.RESET_VALUE(1'b1)) reset_sync (
    .clk, .in_level(other_rst), .out_level(reset_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : pointer_bit
    comb_bit_synchronizer bit_sync (.clk, .in_level(other_gray[i]), .out_level(gray_seen[i]));
  end

  always_comb
    for (int i = 0; i < 5; i++)
      pointer[i] = ^(gray_seen >> i);

endmodule
