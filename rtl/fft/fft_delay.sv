// Fixed delay line in registers, LUT RAM or block RAM
module fft_delay #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 1,
  parameter bit BLOCK = 1'b0             // block RAM for a long delay
) (
  input  logic             clk,
  // Only the RAM branches reset their addresses.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  localparam int ADDRESS_WIDTH = DEPTH < 2 ? 1 : $clog2(DEPTH);

  if (BLOCK) begin : block
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] storage [2**ADDRESS_WIDTH];
    logic [ADDRESS_WIDTH-1:0] write_address, read_address;
    logic [WIDTH-1:0] read_data;

    // The block's own read register and a fabric register make up two
    // clocks, so the read trails the write by DEPTH-2 entries. The fabric
    // register keeps the slow block output off the next adder.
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

  end else if (DEPTH >= 4) begin : memory
    (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [2**ADDRESS_WIDTH];
    logic [ADDRESS_WIDTH-1:0] write_address, read_address;

    // The read register alone makes up the last clock, so the read trails the
    // write by DEPTH-1 entries. The read address is its own counter, so the
    // wide RAM fanout starts at a register.
    always_ff @(posedge clk) begin
      if (rst) begin
        write_address <= '0;
        read_address <= ADDRESS_WIDTH'(1 - DEPTH);
      end else begin
        write_address <= write_address + 1'b1;
        read_address <= read_address + 1'b1;
      end
      storage[write_address] <= in_data;
      out_data <= storage[read_address];
    end

  end else begin : registers
    logic [WIDTH-1:0] stages [DEPTH];

    always_ff @(posedge clk) begin
      stages[0] <= in_data;
      for (int i = 1; i < DEPTH; i++) stages[i] <= stages[i-1];
    end

    assign out_data = stages[DEPTH-1];
  end

endmodule
