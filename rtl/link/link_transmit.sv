// Outbound link pins. Data leaves through ODDRX1F cells, rising-edge bit
// first, and the forwarded clock comes from the 90 degree copy. The clock
// cell has no reset, because link_tx_rst belongs to the other clock.
module link_transmit #(
  parameter int P = 2
) (
  input  logic               syn_clk, syn_rst,
  input  logic               status_valid,
  input  logic [6:0]         status_tone,
  input  logic [31:0]        status_frame,
  input  logic [P-1:0]       status_landed,
  input  logic [P-1:0][31:0] status_freq,

  input  logic               ctrl_clk, ctrl_rst,
  input  logic               send,

  input  logic               link_tx_clock, link_tx_clock_shifted, link_tx_rst,
  output logic               link_tx_clk,
  output logic [2:0]         link_tx_data
);

  logic [5:0] symbol;

  link_transmit_core #(.P(P)) core (
    .syn_clk, .syn_rst, .status_valid, .status_tone, .status_frame, .status_landed, .status_freq,
    .ctrl_clk, .ctrl_rst, .send, .link_tx_clock, .link_tx_rst, .symbol
  );

  for (genvar i = 0; i < 3; i++) begin : lane
    ODDRX1F data_out (
      .SCLK(link_tx_clock), .RST(1'b0), .D0(symbol[2*i+1]), .D1(symbol[2*i]), .Q(link_tx_data[i])
    );
  end

  ODDRX1F clock_out (.SCLK(link_tx_clock_shifted), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(link_tx_clk));

endmodule
