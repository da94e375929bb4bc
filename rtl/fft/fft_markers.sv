// Frame markers delayed alongside the data
module fft_markers #(
  parameter int LATENCY = 1
) (
  // A latency of zero uses neither.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic clk, rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic in_valid, in_first,
  output logic out_valid, out_first
);

  if (LATENCY == 0) begin : wire_through
    assign out_valid = in_valid;
    assign out_first = in_valid && in_first;

  end else if (LATENCY >= 32) begin : memory
    // Long delays keep the markers in LUT RAM. The RAM is not cleared by a
    // reset, so its output counts only from LATENCY clocks after the last
    // reset, when a register line would have refilled. The write address
    // counts those clocks until then.
    localparam int ADDRESS_WIDTH = $clog2(LATENCY);

    (* ram_style = "distributed" *) logic [1:0] storage [2**ADDRESS_WIDTH];
    logic [ADDRESS_WIDTH-1:0] write_address, read_address;
    logic [1:0] read_data;
    logic settled;

    always_ff @(posedge clk) begin
      if (rst) begin
        write_address <= '0;
        read_address <= ADDRESS_WIDTH'(1 - LATENCY);
        settled <= 1'b0;
      end else begin
        write_address <= write_address + 1'b1;
        read_address <= read_address + 1'b1;
        if (write_address == ADDRESS_WIDTH'(LATENCY - 1)) settled <= 1'b1;
      end
      storage[write_address] <= {in_valid, in_valid && in_first};
      read_data <= storage[read_address];
    end

    assign out_valid = read_data[1] && settled;
    assign out_first = read_data[0] && settled;

  end else begin : line
    logic [LATENCY:0] valid_line, first_line;

    assign valid_line[0] = in_valid;
    assign first_line[0] = in_valid && in_first;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_line[LATENCY:1] <= '0;
        first_line[LATENCY:1] <= '0;
      end else begin
        valid_line[LATENCY:1] <= valid_line[LATENCY-1:0];
        first_line[LATENCY:1] <= first_line[LATENCY-1:0];
      end
    end

    assign out_valid = valid_line[LATENCY];
    assign out_first = first_line[LATENCY];
  end

endmodule
