// Inbound link pins, captured by IDDRX1F cells on the forwarded clock
module link_receive (
  input  logic        link_rx_clk, link_rx_rst,
  input  logic [2:0]  link_rx_data,

  input  logic        ctrl_clk, ctrl_rst,
  output logic        rx_valid,
  output logic [1:0]  rx_kind,
  output logic [6:0]  rx_index,
  output logic [15:0] rx_value,
  output logic        link_aligned, link_up,
  output logic [31:0] crc_errors, align_lost, frames_good,
  input  logic        clear_crc_errors, clear_align_lost,
  input  logic        sync_enabled, sync_tick
);

  logic [2:0] rise_bit, fall_bit;

  for (genvar i = 0; i < 3; i++) begin : lane
    IDDRX1F capture (
      .D(link_rx_data[i]), .SCLK(link_rx_clk), .RST(1'b0), .Q0(rise_bit[i]), .Q1(fall_bit[i])
    );
  end

  link_receive_core core (.*);

endmodule
