// Demodulator link framing constants and CRC, each side using only some
/* verilator lint_off UNUSEDPARAM */
package link_pkg;

  localparam logic [5:0]  IDLE_SYMBOL = 6'h15;
  localparam logic [5:0]  LATE_IDLE_SYMBOL = 6'h2A;
  localparam logic [31:0] START_MARKER = 32'h1ACFFC1D;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'h04C11DB7;
  localparam logic [7:0]  TYPE_ERRORS = 8'd1;
  localparam logic [7:0]  TYPE_FREQUENCIES = 8'd2;
  localparam logic [7:0]  WORDS = 8'd128;

  // Events from the receiver to ctrl
  localparam logic [1:0] RX_HEADER = 2'd0;
  localparam logic [1:0] RX_WORD = 2'd1;
  localparam logic [1:0] RX_GOOD = 2'd2;
  localparam logic [1:0] RX_DROPPED = 2'd3;

  // Reason carried in rx_value of a dropped frame
  localparam logic [15:0] DROP_CRC = 16'd1;
  localparam logic [15:0] DROP_LINK_DOWN = 16'd2;
  localparam logic [15:0] DROP_TRUNCATED = 16'd3;

  // Not reflected, most significant bit first
  function automatic logic [31:0] crc_update16(input logic [31:0] crc, input logic [15:0] data);
    logic [31:0] value = crc;
    for (int i = 15; i >= 0; i--)
      value = {value[30:0], 1'b0} ^ ((value[31] ^ data[i]) ? CRC_POLYNOMIAL : 32'd0);
    return value;
  endfunction

endpackage
/* verilator lint_on UNUSEDPARAM */
