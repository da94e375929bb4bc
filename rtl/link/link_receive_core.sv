// Inbound demodulator link, one 6-bit symbol per link_rx clock from three
// DDR lanes. After 64 idle symbols we know the half-clock pairing, and we
// then hunt for the start marker at any bit offset, cut the frame into 16-bit
// units and check header and CRC. One event per unit crosses to ctrl through
// a gray-coded FIFO, and the ctrl side applies the loss rules and closes every
// frame it opened with a good or a dropped event.
module link_receive_core (
  input  logic        link_rx_clk, link_rx_rst,
  input  logic [2:0]  rise_bit, fall_bit,       // IDDRX1F Q0 and Q1 of each lane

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
  import link_pkg::*;

  // Events inside the FIFO
  localparam logic [2:0] EVENT_HEADER = 3'd0;
  localparam logic [2:0] EVENT_WORD = 3'd1;
  localparam logic [2:0] EVENT_GOOD = 3'd2;
  localparam logic [2:0] EVENT_BAD = 3'd3;
  localparam logic [2:0] EVENT_ALIGN_LOST = 3'd4;

  localparam int ALIGN_SYMBOLS = 64;
  localparam int UNITS = 132;            // header, 128 words and CRC, 16 bits each
  localparam int STOP_CLOCKS = 64;
  localparam int REALIGN_HOLD = 16;
  localparam int SILENT_TICKS = 4;
  localparam int SILENT_CLOCKS = 4000;
  localparam int ACQUIRE_CLOCKS = 256;
  localparam int TRUNCATE_CLOCKS = 256;

  // Both edge pairings. A late pairing takes the falling bit of one clock
  // with the rising bit of the next.
  logic [2:0] fall_previous;
  logic [5:0] direct_symbol, late_symbol;

  always_ff @(posedge link_rx_clk) begin
    fall_previous <= fall_bit;
    direct_symbol <= {rise_bit[2], fall_bit[2], rise_bit[1], fall_bit[1], rise_bit[0], fall_bit[0]};
    late_symbol <= {fall_previous[2], rise_bit[2], fall_previous[1], rise_bit[1],
                    fall_previous[0], rise_bit[0]};
  end

  // Realignment request from ctrl
  logic ctrl_realign, realign;

  comb_bit_synchronizer realign_sync (.clk(link_rx_clk), .in_level(ctrl_realign), .out_level(realign));

  // Symbol history, newest symbol in the low bits
  typedef enum logic [1:0] {UNALIGNED, BETWEEN, CANDIDATE, FRAME} receive_state_t;

  receive_state_t state;
  logic        late_phase;
  logic [41:0] history;

  always_ff @(posedge link_rx_clk)
    history <= {history[35:0], late_phase ? late_symbol : direct_symbol};

  // Marker at bit offset k of the oldest symbol, with idle bits before it
  logic [5:0] marker_hit;

  always_ff @(posedge link_rx_clk)
    for (int k = 0; k < 6; k++)
      marker_hit[k] <= history[41-k -: 32] == START_MARKER
                       && ((history[41:36] ^ IDLE_SYMBOL) >> (6 - k)) == 6'd0;

  logic [2:0] marker_offset;

  always_comb begin
    marker_offset = 3'd0;
    for (int k = 5; k >= 0; k--)
      if (marker_hit[k])
        marker_offset = 3'(k);
  end

  // Framing
  logic [6:0]  direct_idles, late_idles;
  logic [2:0]  candidate_age;
  logic [4:0]  available;              // frame bits in history not yet cut
  logic [7:0]  unit;
  logic        unit_valid;
  logic [7:0]  unit_number;
  logic [15:0] unit_word;
  logic        header_bad, candidate_failed;

  wire unit_ready = state == FRAME && available >= 5'd16;

  always_ff @(posedge link_rx_clk) begin
    unit_valid <= 1'b0;
    candidate_failed <= 1'b0;

    if (link_rx_rst || realign) begin
      state <= UNALIGNED;
      late_phase <= 1'b0;
      direct_idles <= '0;
      late_idles <= '0;
    end else begin
      case (state)
        UNALIGNED: begin
          direct_idles <= direct_symbol == IDLE_SYMBOL ? direct_idles + 1'b1 : '0;
          late_idles <= direct_symbol == LATE_IDLE_SYMBOL ? late_idles + 1'b1 : '0;
          if (direct_symbol == IDLE_SYMBOL)
            late_phase <= 1'b0;
          if (direct_symbol == LATE_IDLE_SYMBOL)
            late_phase <= 1'b1;
          if (direct_idles == 7'(ALIGN_SYMBOLS - 1) && direct_symbol == IDLE_SYMBOL
              || late_idles == 7'(ALIGN_SYMBOLS - 1) && direct_symbol == LATE_IDLE_SYMBOL)
            state <= BETWEEN;
        end

        BETWEEN: begin
          candidate_age <= '0;
          if (history[5:0] != IDLE_SYMBOL)
            state <= CANDIDATE;
        end

        CANDIDATE: begin
          candidate_age <= candidate_age + 1'b1;
          if (candidate_age == 3'd6) begin
            unit <= '0;
            if (marker_hit == '0) begin
              state <= UNALIGNED;
              direct_idles <= '0;
              late_idles <= '0;
              candidate_failed <= 1'b1;
            end else if (marker_hit[0]) begin
              // The first header unit is already complete
              state <= FRAME;
              unit <= 8'd1;
              available <= 5'd6;
              unit_valid <= 1'b1;
              unit_number <= '0;
              unit_word <= history[15:0];
            end else begin
              state <= FRAME;
              available <= 5'd22 - 5'(marker_offset);
            end
          end
        end

        FRAME: begin
          if (unit_ready) begin
            available <= available - 5'd10;
            unit <= unit + 1'b1;
            unit_valid <= 1'b1;
            unit_number <= unit;
            unit_word <= history[{3'd0, available[2:0]} +: 16];
            if (unit == 8'(UNITS - 1))
              state <= BETWEEN;
          end else begin
            available <= available + 5'd6;
          end
        end
      endcase

      if (header_bad) begin
        state <= UNALIGNED;
        direct_idles <= '0;
        late_idles <= '0;
      end
    end
  end

  // Header, words and CRC, one clock behind the cut
  logic        event_valid;
  logic [2:0]  event_kind;
  logic [6:0]  event_index;
  logic [15:0] event_value;
  logic [15:0] frame_count, crc_high;
  logic [31:0] crc;

  assign header_bad = unit_valid && unit_number == 8'd1 && unit_word != {TYPE_ERRORS, WORDS}
                      && !link_rx_rst && !realign;

  always_ff @(posedge link_rx_clk) begin
    event_valid <= 1'b0;
    event_index <= '0;
    event_value <= '0;

    if (unit_valid) begin
      if (unit_number == 8'd0)
        crc <= crc_update16('1, unit_word);
      else if (unit_number < 8'(UNITS - 2))
        crc <= crc_update16(crc, unit_word);

      case (unit_number)
        8'd0: frame_count <= unit_word;
        8'd1: begin
          event_valid <= 1'b1;
          event_kind <= header_bad ? EVENT_ALIGN_LOST : EVENT_HEADER;
          event_value <= header_bad ? 16'd0 : frame_count;
        end
        8'(UNITS - 2): crc_high <= unit_word;
        8'(UNITS - 1): begin
          event_valid <= 1'b1;
          event_kind <= {crc_high, unit_word} == ~crc ? EVENT_GOOD : EVENT_BAD;
        end
        default: begin
          event_valid <= 1'b1;
          event_kind <= EVENT_WORD;
          event_index <= 7'(unit_number - 8'd2);
          event_value <= unit_word;
        end
      endcase
    end

    if (candidate_failed) begin
      event_valid <= 1'b1;
      event_kind <= EVENT_ALIGN_LOST;
    end
  end

  // Crossing into ctrl
  logic [25:0] head;
  logic        head_empty, flush, pop;

  link_event_fifo #(.WIDTH(26)) events (
    .write_clk(link_rx_clk), .write_rst(link_rx_rst),
    .write_valid(event_valid), .write_data({event_kind, event_index, event_value}),
    .read_clk(ctrl_clk), .read_rst(ctrl_rst),
    .read_pop(pop), .read_data(head), .read_empty(head_empty), .read_flush(flush)
  );

  wire [2:0]  head_kind = head[25:23];
  wire [6:0]  head_index = head[22:16];
  wire [15:0] head_value = head[15:0];

  // Synchronizer inputs come straight from flops
  logic aligned;

  initial aligned = 1'b0;

  always_ff @(posedge link_rx_clk)
    aligned <= state != UNALIGNED;

  comb_bit_synchronizer aligned_sync (.clk(ctrl_clk), .in_level(aligned), .out_level(link_aligned));

  // Stopped clock, through a divided toggle with no reset so that it runs
  // whatever the state of link_rx_rst
  logic [3:0] rx_divider;
  logic       divider_seen, divider_last, stopped;
  logic [5:0] quiet_clocks;
  logic [4:0] realign_hold;

  initial rx_divider = '0;

  always_ff @(posedge link_rx_clk)
    rx_divider <= rx_divider + 1'b1;

  comb_bit_synchronizer divider_sync (.clk(ctrl_clk), .in_level(rx_divider[3]), .out_level(divider_seen));

  wire clock_back = stopped && divider_seen != divider_last;

  always_ff @(posedge ctrl_clk) begin
    divider_last <= divider_seen;
    if (ctrl_rst) begin
      quiet_clocks <= '0;
      stopped <= 1'b0;
      realign_hold <= '0;
    end else begin
      if (divider_seen != divider_last) begin
        quiet_clocks <= '0;
        stopped <= 1'b0;
      end else if (quiet_clocks == 6'(STOP_CLOCKS - 1)) begin
        stopped <= 1'b1;
      end else begin
        quiet_clocks <= quiet_clocks + 1'b1;
      end

      if (stopped)
        realign_hold <= 5'(REALIGN_HOLD);
      else if (realign_hold != '0)
        realign_hold <= realign_hold - 1'b1;
    end
    ctrl_realign <= !ctrl_rst && (stopped || realign_hold != '0);
  end

  // No good frame for four sync periods, or 64 us with the sync off
  logic [2:0]  silent_ticks;
  logic [11:0] silent_clocks;
  logic [8:0]  up_clocks;
  logic        good_arrived;

  wire silent = sync_enabled ? silent_ticks == 3'(SILENT_TICKS) : silent_clocks == 12'(SILENT_CLOCKS);
  wire accepting = link_up && up_clocks == 9'(ACQUIRE_CLOCKS);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst || good_arrived || clock_back) begin
      silent_ticks <= '0;
      silent_clocks <= '0;
    end else begin
      if (sync_tick && silent_ticks != 3'(SILENT_TICKS))
        silent_ticks <= silent_ticks + 1'b1;
      if (silent_clocks != 12'(SILENT_CLOCKS))
        silent_clocks <= silent_clocks + 1'b1;
    end

    if (ctrl_rst) begin
      link_up <= 1'b1;
      up_clocks <= 9'(ACQUIRE_CLOCKS);
    end else begin
      link_up <= !stopped && !silent;
      if (!link_up)
        up_clocks <= '0;
      else if (up_clocks != 9'(ACQUIRE_CLOCKS))
        up_clocks <= up_clocks + 1'b1;
    end
  end

  // Events to the loops. A frame that was opened is always closed, and the
  // FIFO is not popped in a clock that closes a frame on its own.
  logic       frame_open;
  logic [8:0] open_clocks;

  wire close_open_frame = frame_open && (stopped || open_clocks == 9'(TRUNCATE_CLOCKS)
                                         || !head_empty && head_kind == EVENT_HEADER);

  assign pop = !head_empty && !flush && !close_open_frame;

  always_ff @(posedge ctrl_clk) begin
    good_arrived <= pop && head_kind == EVENT_GOOD;
    rx_valid <= 1'b0;
    rx_index <= '0;
    rx_value <= '0;

    if (ctrl_rst) begin
      rx_kind <= RX_HEADER;
      frame_open <= 1'b0;
      open_clocks <= '0;
    end else if (flush || close_open_frame) begin
      if (frame_open) begin
        rx_valid <= 1'b1;
        rx_kind <= RX_DROPPED;
        rx_value <= DROP_TRUNCATED;
      end
      frame_open <= 1'b0;
    end else begin
      if (frame_open)
        open_clocks <= open_clocks + 1'b1;

      if (pop) begin
        case (head_kind)
          EVENT_HEADER: begin
            rx_valid <= 1'b1;
            rx_kind <= RX_HEADER;
            rx_value <= head_value;
            frame_open <= 1'b1;
            open_clocks <= '0;
          end
          EVENT_WORD: begin
            rx_valid <= frame_open;
            rx_kind <= RX_WORD;
            rx_index <= head_index;
            rx_value <= head_value;
          end
          EVENT_GOOD: begin
            rx_valid <= frame_open;
            rx_kind <= accepting ? RX_GOOD : RX_DROPPED;
            rx_value <= accepting ? 16'd0 : DROP_LINK_DOWN;
            frame_open <= 1'b0;
          end
          default: begin
            rx_valid <= frame_open;
            rx_kind <= RX_DROPPED;
            rx_value <= head_kind == EVENT_BAD ? DROP_CRC : DROP_TRUNCATED;
            frame_open <= 1'b0;
          end
        endcase
      end
    end
  end

  // Counters
  wire count_crc_error = pop && head_kind == EVENT_BAD;
  wire count_align_lost = pop && head_kind == EVENT_ALIGN_LOST;
  wire count_good = pop && head_kind == EVENT_GOOD && frame_open && accepting;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_rst) begin
      crc_errors <= '0;
      align_lost <= '0;
      frames_good <= '0;
    end else begin
      if (clear_crc_errors)
        crc_errors <= 32'(count_crc_error);
      else if (count_crc_error)
        crc_errors <= crc_errors + 1'b1;

      if (clear_align_lost)
        align_lost <= 32'(count_align_lost);
      else if (count_align_lost)
        align_lost <= align_lost + 1'b1;

      if (count_good)
        frames_good <= frames_good + 1'b1;
    end
  end

endmodule
