// RGMII receive MAC on the PHY's RXC.
//
// IDDRX1F cells capture the low nibble and RX_DV on the rising edge and the
// high nibble and RX_DV xor RX_ER on the falling edge. After the SFD every byte
// goes through the CRC and a four-byte delay line, so the FCS itself never
// reaches the FIFO. At the end of the frame an end marker is written and the
// frame is committed, or the whole frame is rewound if the FCS, RX_ER, the
// length or the FIFO space says so.
module rgmii_receive #(
  parameter int ADDRESS_WIDTH = 12,
  parameter int MAX_FRAME_BYTES = 1518      // destination address to FCS
) (
  input  logic       eth_rst,
  input  logic       rgmii_rx_clk,
  input  logic [3:0] rgmii_rxd,
  input  logic       rgmii_rx_ctl,

  output logic       rx_rst,
  output logic       write_enable,
  output logic [8:0] write_data,
  output logic       write_commit,
  output logic       write_rewind,
  input  logic [ADDRESS_WIDTH:0] write_space
);

  import ethernet_pkg::*;

  // reset for the rgmii_rx domain
  // eth_rst comes straight from a flop, so it is safe as an asynchronous
  // assert here. Release is synchronized to RXC.
  logic [1:0] reset_chain;

  /* verilator lint_off SYNCASYNCNET */
  always_ff @(posedge rgmii_rx_clk or posedge eth_rst)
    if (eth_rst)
      reset_chain <= 2'b11;
    else
      reset_chain <= {reset_chain[0], 1'b0};
  /* verilator lint_on SYNCASYNCNET */

  assign rx_rst = reset_chain[1];

  // DDR capture
  logic [3:0] rxd_rise, rxd_fall;
  logic       ctl_rise, ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : rxd_capture
    IDDRX1F rxd_ddr (.D(rgmii_rxd[i]), .SCLK(rgmii_rx_clk), .RST(1'b0),
                     .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end

  IDDRX1F ctl_ddr (.D(rgmii_rx_ctl), .SCLK(rgmii_rx_clk), .RST(1'b0),
                   .Q0(ctl_rise), .Q1(ctl_fall));

  logic [7:0] rx_byte;
  logic       rx_dv, rx_er;

  always_ff @(posedge rgmii_rx_clk) begin
    rx_byte <= {rxd_fall, rxd_rise};
    rx_dv <= ctl_rise;
    rx_er <= ctl_rise ^ ctl_fall;
  end

  // framing
  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, DISCARD} state_t;

  state_t      state;
  logic [31:0] crc;
  logic [31:0] delay_line;
  logic [10:0] byte_count;
  logic        frame_bad;

  wire want_write = state == DATA && rx_dv && byte_count >= 11'd4 && !frame_bad;
  // The space seen here lags up to two writes behind, so two entries are kept
  // spare on top of the one for the end marker.
  wire room_for_byte = write_space >= (ADDRESS_WIDTH+1)'(4);
  wire too_long = byte_count >= 11'(MAX_FRAME_BYTES);
  wire frame_good = !frame_bad && crc == CRC_RESIDUE && write_space >= (ADDRESS_WIDTH+1)'(3);

  always_ff @(posedge rgmii_rx_clk) begin
    if (rx_rst) begin
      state <= IDLE;
      write_enable <= 1'b0;
      write_commit <= 1'b0;
      write_rewind <= 1'b0;
    end else begin
      write_enable <= 1'b0;
      write_commit <= 1'b0;
      write_rewind <= 1'b0;

      case (state)
        IDLE:
          if (rx_dv && rx_byte == 8'h55)
            state <= PREAMBLE;
          else if (rx_dv && rx_byte == 8'hD5)
            state <= DATA;
          else if (rx_dv)
            state <= DISCARD;

        PREAMBLE:
          if (!rx_dv)
            state <= IDLE;
          else if (rx_byte == 8'hD5)
            state <= DATA;
          else if (rx_byte != 8'h55)
            state <= DISCARD;

        DATA:
          if (rx_dv) begin
            write_enable <= want_write && room_for_byte && !too_long && !rx_er;
            write_data <= {1'b0, delay_line[31:24]};
          end else begin
            write_enable <= frame_good;
            write_data <= 9'h100;
            write_commit <= frame_good;
            write_rewind <= !frame_good;
            state <= IDLE;
          end

        DISCARD:
          if (!rx_dv)
            state <= IDLE;
      endcase
    end
  end

  // CRC, delay line and error flags
  always_ff @(posedge rgmii_rx_clk) begin
    if (state != DATA) begin
      crc <= '1;
      byte_count <= '0;
      frame_bad <= 1'b0;
    end else if (rx_dv) begin
      crc <= crc32_byte(crc, rx_byte);
      delay_line <= {delay_line[23:0], rx_byte};
      if (!too_long)
        byte_count <= byte_count + 1'b1;
      if (rx_er || too_long || (want_write && !room_for_byte))
        frame_bad <= 1'b1;
    end
  end

endmodule
