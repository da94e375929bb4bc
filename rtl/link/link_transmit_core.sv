// Outbound demodulator link. Each send pulse from ctrl asks the frequency
// buffer for the latest published landing, and the frame (marker, header,
// 128 frequencies, CRC) is cut into 6-bit symbols, one per link_tx clock,
// on three DDR lanes. The line carries idle symbols between frames.
module link_transmit_core #(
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

  input  logic               link_tx_clock, link_tx_rst,
  output logic [5:0]         symbol                 // to the ODDRX1F cells, bit 5 first
);
  import link_pkg::*;

  localparam int CRC_UNIT = 130;         // marker, header, 128 words, then the CRC

  // Send request, crossed as a toggle that no reset touches, so that a
  // reset on either side never makes an edge
  logic send_toggle, send_seen, send_last;

  initial begin
    send_toggle = 1'b0;
    send_last = 1'b0;
  end

  always_ff @(posedge ctrl_clk)
    if (send && !ctrl_rst)
      send_toggle <= !send_toggle;

  comb_bit_synchronizer send_sync (.clk(link_tx_clock), .in_level(send_toggle), .out_level(send_seen));

  always_ff @(posedge link_tx_clock)
    send_last <= send_seen;

  // Frequency buffer
  logic        request, granted;
  logic [1:0]  granted_bank, bank;
  logic [15:0] granted_frame, frame_number;
  logic [8:0]  read_address;
  logic [31:0] read_data;

  link_frequency_buffer #(.P(P)) buffer (
    .syn_clk, .syn_rst, .status_valid, .status_tone, .status_frame, .status_landed, .status_freq,
    .read_clk(link_tx_clock), .read_request(request), .read_granted(granted),
    .read_bank(granted_bank), .read_frame(granted_frame),
    .read_address, .read_data
  );

  // Sequencing
  typedef enum logic [1:0] {IDLE, REQUEST, SENDING} transmit_state_t;

  transmit_state_t state;
  logic        send_pending;
  logic [7:0]  unit;                     // next unit to load
  logic [37:0] shifter;                  // bits still to send, left-aligned
  logic [5:0]  pending;
  logic [31:0] upcoming, crc;

  // Next unit, ready four clocks after unit changes. The block RAM is read
  // without its output register, so its data is registered in the fabric
  // before the unit select.
  logic [31:0] stored_word;

  always_ff @(posedge link_tx_clock) begin
    read_address <= {bank, 7'(unit - 8'd2)};
    stored_word <= read_data;
    if (unit == 8'd0)
      upcoming <= START_MARKER;
    else if (unit == 8'd1)
      upcoming <= {frame_number, TYPE_FREQUENCIES, WORDS};
    else if (unit == 8'(CRC_UNIT))
      upcoming <= ~crc;
    else
      upcoming <= stored_word;
  end

  // A unit is loaded when fewer than six bits are left, right behind them.
  // Both conditions are kept in flops to keep the compares off this path.
  logic short, more_units;

  wire load = short && more_units;
  wire [37:0] loaded = shifter | (38'(upcoming) << (6 - pending));
  wire [5:0] pad_mask = 6'h3F >> pending;

  // CRC of header and payload, half a unit per clock. Units are loaded at
  // least five clocks apart, so the sum is complete well before the CRC
  // unit is formed from it.
  logic [31:0] crc_unit;
  logic [1:0]  crc_halves;

  always_ff @(posedge link_tx_clock) begin
    if (state != SENDING) begin
      crc <= '1;
      crc_halves <= '0;
    end else if (load && unit != 8'd0 && unit != 8'(CRC_UNIT)) begin
      crc_unit <= upcoming;
      crc_halves <= 2'd2;
    end else if (crc_halves != '0) begin
      crc <= crc_update16(crc, crc_unit[31:16]);
      crc_unit <= crc_unit << 16;
      crc_halves <= crc_halves - 1'b1;
    end
  end

  always_ff @(posedge link_tx_clock) begin
    symbol <= IDLE_SYMBOL;

    if (link_tx_rst) begin
      state <= IDLE;
      request <= 1'b0;
      send_pending <= 1'b0;
      unit <= '0;
    end else begin
      if (send_seen != send_last)
        send_pending <= 1'b1;

      case (state)
        IDLE: begin
          unit <= '0;
          shifter <= '0;
          pending <= '0;
          short <= 1'b1;
          more_units <= 1'b1;
          if (send_pending && !granted) begin
            state <= REQUEST;
            request <= 1'b1;
            send_pending <= send_seen != send_last;
          end
        end

        REQUEST: begin
          if (granted) begin
            state <= SENDING;
            bank <= granted_bank;
            frame_number <= granted_frame;
          end
        end

        SENDING: begin
          if (load) begin
            symbol <= loaded[37:32];
            shifter <= loaded << 6;
            pending <= pending + 6'd26;
            short <= 1'b0;
            unit <= unit + 1'b1;
            more_units <= unit != 8'(CRC_UNIT);
          end else if (!short) begin
            symbol <= shifter[37:32];
            shifter <= shifter << 6;
            pending <= pending - 6'd6;
            short <= pending < 6'd12;
          end else begin
            // Last bits of the CRC, padded with idle bits to the symbol boundary
            symbol <= shifter[37:32] & ~pad_mask | IDLE_SYMBOL & pad_mask;
            state <= IDLE;
            request <= 1'b0;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
