// RGMII transmit MAC on eth_clk.
//
// A frame is read from the reply buffer and sent with preamble, SFD, zero
// padding to 60 bytes and the FCS, followed by at least 12 idle bytes. The
// buffer is read two clocks ahead, so the byte kind travels down a matching
// two-stage delay.
module rgmii_transmit (
  input  logic        eth_clk, eth_rst,
  input  logic        start,
  input  logic [10:0] length,               // destination address to payload end
  output logic        busy,
  output logic [10:0] read_address,
  input  logic [7:0]  read_data,

  output logic        rgmii_tx_clk,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl
);

  import ethernet_pkg::*;

  localparam int MIN_FRAME_BYTES = 60;
  localparam int GAP_BYTES = 12;

  typedef enum logic [2:0] {NONE, PREAMBLE, SFD, PAYLOAD, PAD, FCS} kind_t;

  logic        sending;
  logic [11:0] position, payload_position;
  logic [10:0] frame_length, padded_length;

  wire [11:0] payload_end = 12'(padded_length);

  kind_t kind;

  always_comb begin
    kind = NONE;
    if (sending) begin
      if (position < 12'd7)
        kind = PREAMBLE;
      else if (position == 12'd7)
        kind = SFD;
      else if (payload_position < 12'(frame_length))
        kind = PAYLOAD;
      else if (payload_position < payload_end)
        kind = PAD;
      else if (payload_position < payload_end + 12'd4)
        kind = FCS;
    end
  end

  assign read_address = payload_position[10:0];

  // sequencing
  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      sending <= 1'b0;
      position <= '0;
    end else if (!sending) begin
      position <= '0;
      payload_position <= 12'hFF8;
      if (start) begin
        sending <= 1'b1;
        frame_length <= length;
        padded_length <= length < 11'(MIN_FRAME_BYTES) ? 11'(MIN_FRAME_BYTES) : length;
      end
    end else begin
      position <= position + 1'b1;
      payload_position <= payload_position + 1'b1;
      if (payload_position == payload_end + 12'(4 + GAP_BYTES - 1))
        sending <= 1'b0;
    end
  end

  kind_t kind_fetch, kind_ready;

  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      kind_fetch <= NONE;
      kind_ready <= NONE;
    end else begin
      kind_fetch <= kind;
      kind_ready <= kind_fetch;
    end
  end

  assign busy = sending || kind_fetch != NONE || kind_ready != NONE;

  // byte stream and FCS
  logic [31:0] crc;
  logic [7:0]  tx_byte;
  logic        tx_enable;

  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      tx_enable <= 1'b0;
      tx_byte <= '0;
      crc <= '1;
    end else begin
      tx_enable <= kind_ready != NONE;
      case (kind_ready)
        PREAMBLE: tx_byte <= 8'h55;
        SFD:      tx_byte <= 8'hD5;
        PAYLOAD:  tx_byte <= read_data;
        PAD:      tx_byte <= 8'h00;
        FCS:      tx_byte <= ~crc[7:0];
        default:  tx_byte <= 8'h00;
      endcase

      case (kind_ready)
        PAYLOAD: crc <= crc32_byte(crc, read_data);
        PAD:     crc <= crc32_byte(crc, 8'h00);
        FCS:     crc <= {8'hFF, crc[31:8]};
        default: crc <= '1;
      endcase
    end
  end

  // DDR output, low nibble first
  // TXC leaves edge-aligned with the data through the same ODDRX1F path. The
  // PHY must add its own transmit clock delay (RGMII-ID), so eth_clk90 is not
  // needed.
  for (genvar i = 0; i < 4; i++) begin : txd_output
    ODDRX1F txd_ddr (.D0(tx_byte[i]), .D1(tx_byte[i + 4]), .SCLK(eth_clk), .RST(1'b0),
                     .Q(rgmii_txd[i]));
  end

  ODDRX1F ctl_ddr (.D0(tx_enable), .D1(tx_enable), .SCLK(eth_clk), .RST(1'b0), .Q(rgmii_tx_ctl));
  ODDRX1F clock_ddr (.D0(1'b1), .D1(1'b0), .SCLK(eth_clk), .RST(1'b0), .Q(rgmii_tx_clk));

endmodule
