// Simple dual-port block RAM with registered read data and output
module pfb_memory #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 128,
  localparam int ADDRESS_WIDTH = $clog2(DEPTH)
) (
  input  logic                     clk,
  input  logic                     write_enable,
  input  logic [ADDRESS_WIDTH-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [ADDRESS_WIDTH-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  (* no_rw_check *) logic [WIDTH-1:0] storage [DEPTH];
  logic [WIDTH-1:0] read_word;

  always_ff @(posedge clk) begin
    if (write_enable) storage[write_address] <= write_data;
    read_word <= storage[read_address];
    read_data <= read_word;
  end

endmodule
