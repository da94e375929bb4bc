// Reset synchronizer with asynchronous assertion and synchronous release
module comb_reset_synchronizer #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic clk,
  input  logic async_reset,
  output logic reset
);
  localparam int COUNT_WIDTH = $clog2(HOLD_CYCLES + 1);

  // Start in reset at configuration, before any clock runs
  (* async_reg = "true" *) logic [1:0] release_sync = 2'b11;
  logic [COUNT_WIDTH-1:0] hold_count = '0;
  logic reset_register = 1'b1;

  always_ff @(posedge clk or posedge async_reset) begin
    if (async_reset) begin
      release_sync <= 2'b11;
      hold_count <= '0;
      reset_register <= 1'b1;
    end else begin
      release_sync <= {release_sync[0], 1'b0};
      if (release_sync[1])
        hold_count <= '0;
      else if (hold_count != COUNT_WIDTH'(HOLD_CYCLES))
        hold_count <= hold_count + 1'b1;
      reset_register <= release_sync[1] || hold_count != COUNT_WIDTH'(HOLD_CYCLES);
    end
  end

  assign reset = reset_register;
endmodule
