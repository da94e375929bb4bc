// Fixed delay line, registers for short delays and RAM for long ones
module fft_delay #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  // Only the RAM branch resets its address.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  if (DEPTH < 8) begin : registers
    logic [WIDTH-1:0] stages [DEPTH];

    always_ff @(posedge clk) begin
      stages[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) stages[i] <= stages[i-1];
    end

    assign out_data = stages[DEPTH-1];

  end else begin : memory
    localparam int ADDRESS_WIDTH = $clog2(DEPTH);

    (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [2**ADDRESS_WIDTH];
    logic [ADDRESS_WIDTH-1:0] write_address, read_address;
    logic [WIDTH-1:0] read_data;

    // The read trails the write by DEPTH-2 entries, and the read register
    // and output register make up the other two clocks. The read address is
    // its own counter, so the wide RAM fanout starts at a register.
    always_ff @(posedge clk) begin
      if (rst) begin
        write_address <= '0;
        read_address <= ADDRESS_WIDTH'(2 - DEPTH);
      end else begin
        write_address <= write_address + 1'b1;
        read_address <= read_address + 1'b1;
      end
      storage[write_address] <= in_data;
      read_data <= storage[read_address];
      out_data <= read_data;
    end
  end

endmodule
