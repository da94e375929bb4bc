// Delay of DEPTH clocks (0 is a wire), in registers or in block RAM
module tone_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1,
  parameter bit BLOCK_RAM = 1'b0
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
  end else if (BLOCK_RAM && DEPTH >= 3) begin : block_ram
    // Circular buffer. The read address trails the write address by
    // DEPTH - 2, and the RAM read and the register behind it make up the
    // other two clocks. The addresses never meet, so the RAM needs no
    // read-during-write logic. Only their distance matters, so they take
    // initial values and no reset.
    localparam int ADDRESS_WIDTH = $clog2(DEPTH);

    (* ram_style = "block", no_rw_check *)
    logic [WIDTH-1:0]         memory [2**ADDRESS_WIDTH];
    logic [ADDRESS_WIDTH-1:0] write_address, read_address;
    logic [WIDTH-1:0]         read_data;

    initial begin
      write_address = '0;
      read_address = ADDRESS_WIDTH'(2 - DEPTH);
    end

    always_ff @(posedge clk) begin
      memory[write_address] <= in;
      read_data <= memory[read_address];
      out <= read_data;
      write_address <= write_address + 1'b1;
      read_address <= read_address + 1'b1;
    end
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
