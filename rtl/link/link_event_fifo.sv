// Gray-coded dual-clock FIFO of receiver events, link_rx to ctrl. The
// pointers are never reset, so neither side sees the other one jump. While
// ctrl is in reset the writer drops events, and while either side is in reset
// the reader drains what is left.
module link_event_fifo #(
  parameter int WIDTH = 26
) (
  input  logic             write_clk, write_rst,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clk, read_rst,
  input  logic             read_pop,          // ignored while read_empty
  output logic [WIDTH-1:0] read_data,         // head entry, same clock
  output logic             read_empty,
  output logic             read_flush          // either side in reset
);

  (* ram_style = "distributed" *) logic [WIDTH-1:0] storage [16];

  logic [4:0] write_binary, write_gray, read_binary, read_gray;
  logic [4:0] write_gray_seen, read_gray_seen, write_seen, read_seen;
  logic       write_reset_seen, read_reset_seen;

  initial begin
    write_binary = '0;
    write_gray = '0;
    read_binary = '0;
    read_gray = '0;
  end

  function automatic logic [4:0] from_gray(input logic [4:0] gray);
    for (int i = 0; i < 5; i++)
      from_gray[i] = ^(gray >> i);
  endfunction

  // Write side
  comb_bit_synchronizer #(.RESET_VALUE(1'b1)) read_reset_sync (
    .clk(write_clk), .in_level(read_rst), .out_level(read_reset_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : read_pointer_bit
    comb_bit_synchronizer bit_sync (.clk(write_clk), .in_level(read_gray[i]), .out_level(read_gray_seen[i]));
  end

  assign read_seen = from_gray(read_gray_seen);

  wire write_accept = write_valid && !write_rst && !read_reset_seen;

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_binary[3:0]] <= write_data;
      write_binary <= write_binary + 5'd1;
      write_gray <= (write_binary + 5'd1) ^ ((write_binary + 5'd1) >> 1);
    end
  end

`ifndef SYNTHESIS
  // Never expected, because events arrive at most three per eight link_rx clocks
  always @(posedge write_clk)
    if (write_accept && write_binary - read_seen >= 5'd16)
      $error("link_event_fifo: write into a full FIFO");
`endif

  // Read side
  comb_bit_synchronizer #(.RESET_VALUE(1'b1)) write_reset_sync (
    .clk(read_clk), .in_level(write_rst), .out_level(write_reset_seen)
  );

  for (genvar i = 0; i < 5; i++) begin : write_pointer_bit
    comb_bit_synchronizer bit_sync (.clk(read_clk), .in_level(write_gray[i]), .out_level(write_gray_seen[i]));
  end

  // Decoded a clock later, to keep the gray decode out of the reader's path
  always_ff @(posedge read_clk)
    write_seen <= from_gray(write_gray_seen);

  assign read_empty = write_seen == read_binary;
  assign read_flush = read_rst || write_reset_seen;
  assign read_data = storage[read_binary[3:0]];

  always_ff @(posedge read_clk) begin
    if (!read_empty && (read_flush || read_pop)) begin
      read_binary <= read_binary + 5'd1;
      read_gray <= (read_binary + 5'd1) ^ ((read_binary + 5'd1) >> 1);
    end
  end

endmodule
