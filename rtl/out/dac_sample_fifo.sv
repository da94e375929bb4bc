// Gray-coded dual-clock FIFO of 16 entries from syn to dac_slow. The
// pointers are never reset, so neither side ever sees the other pointer
// jump. While the read side is in reset the write side drops samples, and
// while either side is in reset the read side drains what is left.
module dac_sample_fifo #(
  parameter int WIDTH = 85
) (
  input  logic             write_clk, write_rst,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk, read_rst,
  input  logic             read_pop,         // only while read_level is not 0
  output logic [WIDTH-1:0] read_data,        // one clock after read_pop
  output logic [4:0]       read_level,
  output logic             read_any,         // read_level is not 0
  output logic             read_flush        // either side in reset
);

  (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [16];

  logic [4:0] write_binary, write_gray, read_binary, read_gray;
  logic [4:0] write_seen, read_seen, write_gray_seen;
  logic       write_reset_seen, read_reset_seen;

  // Pointers start at zero from configuration
  initial begin
    write_binary = '0;
    write_gray = '0;
    read_binary = '0;
    read_gray = '0;
  end

  // Write side. Room is judged a clock early and one entry short, which
  // keeps the pointer arithmetic off the write enable.
  logic write_room, write_accept;

  /* verilator lint_off PINCONNECTEMPTY */
  dac_pointer_sync read_view (
    .clk(write_clk), .other_rst(read_rst), .other_gray(read_gray),
    .reset_seen(read_reset_seen), .gray_seen(), .pointer(read_seen)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign write_accept = write_valid && !write_rst && !read_reset_seen && write_room;

  always_ff @(posedge write_clk) begin
    write_room <= write_binary - read_seen < 5'd15;
    if (write_accept) begin
      storage[write_binary[3:0]] <= write_data;
      write_binary <= write_binary + 5'd1;
      write_gray <= (write_binary + 5'd1) ^ ((write_binary + 5'd1) >> 1);
    end
  end

  // Read side
  logic read_take;

  dac_pointer_sync write_view (
    .clk(read_clk), .other_rst(write_rst), .other_gray(write_gray),
    .reset_seen(write_reset_seen), .gray_seen(write_gray_seen), .pointer(write_seen)
  );

  assign read_flush = read_rst || write_reset_seen;
  assign read_level = write_seen - read_binary;
  // Compared in gray code, which skips the conversion of the synchronized pointer
  assign read_any = write_gray_seen != read_gray;
  assign read_take = read_any && (read_flush || read_pop);

  always_ff @(posedge read_clk) begin
    if (read_take) begin
      read_binary <= read_binary + 5'd1;
      read_gray <= (read_binary + 5'd1) ^ ((read_binary + 5'd1) >> 1);
    end
    read_data <= storage[read_binary[3:0]];
  end

endmodule
