// Frame handling on eth_clk: ARP, ICMP echo and the UDP register protocol.
//
// One frame at a time is copied from the receive FIFO into a 2 KB buffer while
// its header fields and checksums are taken on the fly. A frame that needs an
// answer is then turned around in the same buffer: register accesses go to
// ctrl one word at a time over a request and acknowledge handshake, read data
// is written over the request, the reply header is written byte by byte, and
// the transmitter sends the buffer. Anything else is dropped.
module packet_engine #(
  parameter logic [47:0] MAC_ADDRESS = 48'h02_12_34_56_78_9a,
  parameter logic [31:0] IP_ADDRESS  = {8'd192, 8'd0, 8'd2, 8'd10}
) (
  input  logic        eth_clk, eth_rst,

  output logic        read_frame,
  input  logic        read_valid,
  input  logic [8:0]  read_data,

  output logic        transmit_start,
  output logic [10:0] transmit_length,
  input  logic        transmit_busy,
  input  logic [10:0] transmit_address,
  output logic [7:0]  transmit_data,

  output logic        bus_request,
  output logic        bus_write,
  output logic [16:0] bus_address,
  output logic [31:0] bus_write_data,
  input  logic        bus_acknowledge,      // ctrl domain
  input  logic [31:0] bus_read_data,        // ctrl domain, held while acknowledged
  input  logic        bus_ready             // ctrl domain
);

  import ethernet_pkg::*;

  localparam logic [15:0] REGISTER_PORT = 16'd4660;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP = 16'h0806;
  localparam logic [7:0]  PROTOCOL_ICMP = 8'd1;
  localparam logic [7:0]  PROTOCOL_UDP = 8'd17;
  localparam logic [7:0]  REPLY_TTL = 8'd64;
  localparam logic [10:0] PAYLOAD_OFFSET = 11'd54;

  localparam logic [7:0] STATUS_DONE = 8'd0;
  localparam logic [7:0] STATUS_OPCODE = 8'd1;
  localparam logic [7:0] STATUS_COUNT = 8'd2;
  localparam logic [7:0] STATUS_UNMAPPED = 8'd3;
  localparam logic [7:0] STATUS_RESET = 8'd4;

  // handshake synchronizers
  logic acknowledge_meta, acknowledge_sync, ready_meta, ready_sync;

  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      acknowledge_meta <= 1'b0;
      acknowledge_sync <= 1'b0;
      ready_meta <= 1'b0;
      ready_sync <= 1'b0;
    end else begin
      acknowledge_meta <= bus_acknowledge;
      acknowledge_sync <= acknowledge_meta;
      ready_meta <= bus_ready;
      ready_sync <= ready_meta;
    end
  end

  typedef enum logic [4:0] {
    RECEIVE_REQUEST, RECEIVE, CHECK_FRAME, CHECK_SUMS, CLASSIFY,
    COMMAND_CHECK, COMMAND_DISPATCH,
    WORD_FETCH, WORD_ISSUE, WORD_REQUEST, WORD_WAIT, WORD_STORE, WORD_NEXT,
    REPLY_LENGTH, REPLY_SUM, REPLY_CHECKSUM, BUILD, SEND, SEND_WAIT
  } state_t;

  typedef enum logic [1:0] {REPLY_ARP, REPLY_ICMP, REPLY_UDP} reply_t;

  state_t state;
  reply_t reply_kind;

  // frame buffer
  logic [7:0]  buffer [2048];
  logic        buffer_write_enable;
  logic [10:0] buffer_write_address, buffer_read_address, fetch_address;
  logic [7:0]  buffer_write_data, buffer_fetch, buffer_read_data;

  logic transmit_select;

  assign buffer_read_address = transmit_select ? transmit_address : fetch_address;

  always_ff @(posedge eth_clk) begin
    if (buffer_write_enable)
      buffer[buffer_write_address] <= buffer_write_data;
    buffer_fetch <= buffer[buffer_read_address];
    buffer_read_data <= buffer_fetch;
  end

  assign transmit_data = buffer_read_data;

  // receive parser
  logic [10:0] byte_index;
  logic        destination_own, destination_broadcast;
  logic [47:0] peer_mac, arp_sender_mac;
  logic [31:0] arp_sender_ip, peer_ip;
  logic [15:0] ethertype;
  logic        arp_fields_ok, arp_target_ok;
  logic        ip_version_ok, ip_unfragmented, ip_target_ok;
  logic [15:0] ip_total_length, ip_identification;
  logic [7:0]  ip_protocol;
  logic [19:0] ip_header_sum;
  logic [7:0]  icmp_type, icmp_code;
  logic [25:0] icmp_sum, icmp_reply_sum;
  logic [15:0] peer_port, udp_port, udp_length;
  logic [15:0] sequence_number, word_count, reserved_field;
  logic [7:0]  opcode;
  logic [31:0] first_address;

  logic       receiving;

  wire        data_byte = receiving && read_valid && !read_data[8];
  wire [7:0]  value = read_data[7:0];
  wire [15:0] value_aligned = byte_index[0] ? {8'h00, value} : {value, 8'h00};
  logic [16:0] ip_end;

  always_ff @(posedge eth_clk)
    ip_end <= 17'(ip_total_length) + 17'd14;

  // one-hot byte position within the first 54 bytes
  logic [53:0] byte_position;

  // hardware type, protocol type, sizes and opcode of an ARP request
  localparam logic [63:0] ARP_REQUEST_FIELDS = 64'h0001_0800_0604_0001;

  always_ff @(posedge eth_clk) begin
    if (read_frame) begin
      byte_index <= '0;
      byte_position <= 54'd1;
      destination_own <= 1'b1;
      destination_broadcast <= 1'b1;
      arp_fields_ok <= 1'b1;
      arp_target_ok <= 1'b1;
      ip_unfragmented <= 1'b1;
      ip_target_ok <= 1'b1;
    end else if (data_byte) begin
      byte_index <= byte_index + 1'b1;
      byte_position <= byte_position << 1;

      // Ethernet header
      for (int i = 0; i < 6; i++)
        if (byte_position[i] && value != MAC_ADDRESS[8 * (5 - i) +: 8])
          destination_own <= 1'b0;
      if (|byte_position[5:0] && value != 8'hFF)
        destination_broadcast <= 1'b0;
      if (|byte_position[11:6])
        peer_mac <= {peer_mac[39:0], value};
      if (byte_position[12] || byte_position[13])
        ethertype <= {ethertype[7:0], value};

      // ARP request
      for (int i = 0; i < 8; i++)
        if (byte_position[14 + i] && value != ARP_REQUEST_FIELDS[8 * (7 - i) +: 8])
          arp_fields_ok <= 1'b0;
      if (|byte_position[27:22])
        arp_sender_mac <= {arp_sender_mac[39:0], value};
      if (|byte_position[31:28])
        arp_sender_ip <= {arp_sender_ip[23:0], value};
      for (int i = 0; i < 4; i++)
        if (byte_position[38 + i] && value != IP_ADDRESS[8 * (3 - i) +: 8])
          arp_target_ok <= 1'b0;

      // IPv4 header
      if (byte_position[14])
        ip_version_ok <= value == 8'h45;
      if (byte_position[16] || byte_position[17])
        ip_total_length <= {ip_total_length[7:0], value};
      if (byte_position[18] || byte_position[19])
        ip_identification <= {ip_identification[7:0], value};
      if ((byte_position[20] && value[5:0] != 6'd0) || (byte_position[21] && value != 8'd0))
        ip_unfragmented <= 1'b0;
      if (byte_position[23])
        ip_protocol <= value;
      if (|byte_position[29:26])
        peer_ip <= {peer_ip[23:0], value};
      for (int i = 0; i < 4; i++)
        if (byte_position[30 + i] && value != IP_ADDRESS[8 * (3 - i) +: 8])
          ip_target_ok <= 1'b0;

      // ICMP echo
      if (byte_position[34])
        icmp_type <= value;
      if (byte_position[35])
        icmp_code <= value;

      // UDP header and register command
      if (byte_position[34] || byte_position[35])
        peer_port <= {peer_port[7:0], value};
      if (byte_position[36] || byte_position[37])
        udp_port <= {udp_port[7:0], value};
      if (byte_position[38] || byte_position[39])
        udp_length <= {udp_length[7:0], value};
      if (byte_position[42] || byte_position[43])
        sequence_number <= {sequence_number[7:0], value};
      if (byte_position[44])
        opcode <= value;
      if (|byte_position[49:46])
        first_address <= {first_address[23:0], value};
      if (byte_position[50] || byte_position[51])
        word_count <= {word_count[7:0], value};
      if (byte_position[52] || byte_position[53])
        reserved_field <= {reserved_field[7:0], value};
    end
  end

  // checksums, one clock behind the parser
  // The ICMP reply sum takes the type as 0 and leaves the checksum out.
  logic [15:0] sum_term;
  logic        add_ip, add_icmp, add_reply;

  always_ff @(posedge eth_clk) begin
    sum_term <= value_aligned;
    add_ip <= data_byte && |byte_position[33:14];
    add_icmp <= data_byte && byte_index >= 11'd34 && 17'(byte_index) < ip_end;
    add_reply <= data_byte && byte_index >= 11'd35 && byte_index != 11'd36 && byte_index != 11'd37
                 && 17'(byte_index) < ip_end;

    if (read_frame) begin
      ip_header_sum <= '0;
      icmp_sum <= '0;
      icmp_reply_sum <= '0;
    end else begin
      if (add_ip)
        ip_header_sum <= ip_header_sum + 20'(sum_term);
      if (add_icmp)
        icmp_sum <= icmp_sum + 26'(sum_term);
      if (add_reply)
        icmp_reply_sum <= icmp_reply_sum + 26'(sum_term);
    end
  end

  // frame checks, with the end-around carries spread over two clocks
  logic ethernet_arp, ethernet_ip, ip_sum_ok, icmp_sum_ok, ip_length_ok, icmp_length_ok, udp_length_ok;
  logic [16:0] ip_partial, icmp_partial, icmp_reply_partial;
  logic [15:0] reply_icmp_checksum;

  always_ff @(posedge eth_clk) begin
    ethernet_arp <= ethertype == ETHERTYPE_ARP && (destination_own || destination_broadcast)
                    && byte_index >= 11'd42;
    ethernet_ip <= ethertype == ETHERTYPE_IPV4 && destination_own && byte_index >= 11'd34;
    ip_length_ok <= ip_total_length >= 16'd20 && ip_end <= 17'(byte_index);
    icmp_length_ok <= ip_total_length >= 16'd28;
    udp_length_ok <= udp_length >= 16'd20 && udp_length <= ip_total_length - 16'd20;
    ip_partial <= 17'(ip_header_sum[15:0]) + 17'(ip_header_sum[19:16]);
    icmp_partial <= 17'(icmp_sum[15:0]) + 17'(icmp_sum[25:16]);
    icmp_reply_partial <= 17'(icmp_reply_sum[15:0]) + 17'(icmp_reply_sum[25:16]);

    ip_sum_ok <= ip_partial[15:0] + 16'(ip_partial[16]) == 16'hFFFF;
    icmp_sum_ok <= icmp_partial[15:0] + 16'(icmp_partial[16]) == 16'hFFFF;
    reply_icmp_checksum <= ~(icmp_reply_partial[15:0] + 16'(icmp_reply_partial[16]));
  end

  wire ip_ok = ethernet_ip && ip_version_ok && ip_sum_ok && ip_unfragmented && ip_target_ok && ip_length_ok;
  wire arp_ok = ethernet_arp && arp_fields_ok && arp_target_ok;
  wire icmp_ok = ip_ok && ip_protocol == PROTOCOL_ICMP && icmp_length_ok
                 && icmp_type == 8'd8 && icmp_code == 8'd0 && icmp_sum_ok;
  wire udp_ok = ip_ok && ip_protocol == PROTOCOL_UDP && udp_port == REGISTER_PORT && udp_length_ok;

  // command checks
  logic [32:0] last_address;
  logic [15:0] payload_length;
  logic [7:0]  status;
  logic        control_lost;
  logic [2:0]  ready_wait;
  logic [8:0]  word_index, reply_words;

  logic opcode_ok, writing, last_word, count_ok, mapped;

  // A block is mapped when it lies inside one of the register ranges
  function automatic logic range_holds(input logic [31:0] low, input logic [31:0] high);
    return first_address >= low && last_address <= {1'b0, high};
  endfunction

  // The command fields are stable long before they are used, so the checks
  // are simply registered every clock.
  always_ff @(posedge eth_clk) begin
    opcode_ok <= opcode == 8'd1 || opcode == 8'd2;
    writing <= opcode == 8'd2;
    last_word <= 16'(word_index) + 16'd1 == word_count;
    payload_length <= udp_length - 16'd8;
    last_address <= {1'b0, first_address} + 33'(word_count) - 33'd1;
    count_ok <= word_count != 16'd0 && word_count <= 16'd256
                && (!writing || payload_length == 16'd12 + {word_count[13:0], 2'b00});
    mapped <= range_holds(32'h00000, 32'h0000B) || range_holds(32'h00010, 32'h00012) || range_holds(32'h00020, 32'h00022)
              || range_holds(32'h00030, 32'h00033) || range_holds(32'h00040, 32'h00043)
              || range_holds(32'h01000, 32'h013FF) || range_holds(32'h10000, 32'h17FFF);
  end

  wire [10:0] word_offset = PAYLOAD_OFFSET + {word_index[7:0], 2'b00};

  // reply sizes and IP checksum
  logic [15:0] reply_ip_length, reply_udp_length;
  logic [19:0] reply_sum;
  logic [15:0] reply_ip_checksum;
  logic [5:0]  header_index, header_last;
  logic [7:0]  header_value;

  logic [7:0] header [56];

  always_comb begin
    for (int i = 0; i < 56; i++)
      header[i] = 8'h00;

    for (int i = 0; i < 6; i++) begin
      header[i] = reply_kind == REPLY_ARP ? arp_sender_mac[8 * (5 - i) +: 8] : peer_mac[8 * (5 - i) +: 8];
      header[6 + i] = MAC_ADDRESS[8 * (5 - i) +: 8];
    end
    header[12] = 8'h08;
    header[13] = reply_kind == REPLY_ARP ? 8'h06 : 8'h00;

    if (reply_kind == REPLY_ARP) begin
      header[15] = 8'h01;
      header[16] = 8'h08;
      header[18] = 8'h06;
      header[19] = 8'h04;
      header[21] = 8'h02;
      for (int i = 0; i < 6; i++) begin
        header[22 + i] = MAC_ADDRESS[8 * (5 - i) +: 8];
        header[32 + i] = arp_sender_mac[8 * (5 - i) +: 8];
      end
      for (int i = 0; i < 4; i++) begin
        header[28 + i] = IP_ADDRESS[8 * (3 - i) +: 8];
        header[38 + i] = arp_sender_ip[8 * (3 - i) +: 8];
      end
    end else begin
      header[14] = 8'h45;
      header[16] = reply_ip_length[15:8];
      header[17] = reply_ip_length[7:0];
      header[18] = ip_identification[15:8];
      header[19] = ip_identification[7:0];
      header[22] = REPLY_TTL;
      header[23] = ip_protocol;
      header[24] = reply_ip_checksum[15:8];
      header[25] = reply_ip_checksum[7:0];
      for (int i = 0; i < 4; i++) begin
        header[26 + i] = IP_ADDRESS[8 * (3 - i) +: 8];
        header[30 + i] = peer_ip[8 * (3 - i) +: 8];
      end
      if (reply_kind == REPLY_ICMP) begin
        header[36] = reply_icmp_checksum[15:8];
        header[37] = reply_icmp_checksum[7:0];
      end else begin
        header[34] = REGISTER_PORT[15:8];
        header[35] = REGISTER_PORT[7:0];
        header[36] = peer_port[15:8];
        header[37] = peer_port[7:0];
        header[38] = reply_udp_length[15:8];
        header[39] = reply_udp_length[7:0];
      end
      header[42] = sequence_number[15:8];
      header[43] = sequence_number[7:0];
      header[44] = opcode | 8'h80;
      header[45] = status;
      header[46] = first_address[31:24];
      header[47] = first_address[23:16];
      header[48] = first_address[15:8];
      header[49] = first_address[7:0];
      header[50] = word_count[15:8];
      header[51] = word_count[7:0];
      header[52] = reserved_field[15:8];
      header[53] = reserved_field[7:0];
    end
  end

  // two-stage mux, rows of eight bytes first
  logic [7:0] header_row [7];
  logic [2:0] header_row_select;
  logic [5:0] header_address;
  logic       header_write;

  always_ff @(posedge eth_clk) begin
    for (int row = 0; row < 7; row++)
      header_row[row] <= header[8 * row + int'(header_index[2:0])];
    header_row_select <= header_index[5:3];
    header_address <= header_index;
    header_write <= state == BUILD;
  end

  assign header_value = header_row[header_row_select];

  // IP header sum of the reply without its length
  localparam logic [19:0] HEADER_CONSTANT = 20'h4500 + {4'd0, REPLY_TTL, 8'd0}
                                            + 20'(IP_ADDRESS[31:16]) + 20'(IP_ADDRESS[15:0]);
  logic [17:0] peer_sum;
  logic [19:0] header_sum;

  always_ff @(posedge eth_clk) begin
    peer_sum <= 18'(peer_ip[31:16]) + 18'(peer_ip[15:0]) + 18'(ip_identification);
    header_sum <= HEADER_CONSTANT + 20'(peer_sum) + 20'(ip_protocol);
  end

  // sequencing
  logic [2:0]  step;
  logic [31:0] word;

  always_ff @(posedge eth_clk) begin
    if (eth_rst) begin
      state <= RECEIVE_REQUEST;
      transmit_select <= 1'b0;
      receiving <= 1'b0;
      bus_request <= 1'b0;
      buffer_write_enable <= 1'b0;
      read_frame <= 1'b0;
    end else begin
      buffer_write_enable <= 1'b0;
      read_frame <= 1'b0;
      if (state != RECEIVE_REQUEST && state != RECEIVE && !ready_sync)
        control_lost <= 1'b1;

      case (state)
        RECEIVE_REQUEST: begin
          read_frame <= 1'b1;
          receiving <= 1'b1;
          state <= RECEIVE;
        end

        RECEIVE:
          if (read_valid) begin
            if (read_data[8]) begin
              receiving <= 1'b0;
              state <= CHECK_FRAME;
            end else begin
              buffer_write_enable <= 1'b1;
              buffer_write_address <= byte_index;
              buffer_write_data <= value;
            end
          end

        CHECK_FRAME:
          state <= CHECK_SUMS;

        CHECK_SUMS: begin
          ready_wait <= '0;
          state <= CLASSIFY;
        end

        CLASSIFY: begin
          control_lost <= !ready_sync;
          if (arp_ok) begin
            reply_kind <= REPLY_ARP;
            state <= REPLY_LENGTH;
          end else if (icmp_ok) begin
            reply_kind <= REPLY_ICMP;
            state <= REPLY_LENGTH;
          end else if (udp_ok) begin
            reply_kind <= REPLY_UDP;
            state <= COMMAND_CHECK;
          end else
            state <= RECEIVE_REQUEST;
        end

        // A valid request waits up to four clocks for ctrl's ready, which
        // reaches eth three clocks after ctrl leaves its reset, so that an
        // access in ctrl's first clock out of reset is served.
        COMMAND_CHECK: begin
          word_index <= '0;
          reply_words <= '0;
          state <= COMMAND_DISPATCH;
          if (!opcode_ok)
            status <= STATUS_OPCODE;
          else if (!count_ok)
            status <= STATUS_COUNT;
          else if (!mapped)
            status <= STATUS_UNMAPPED;
          else if (control_lost && ready_wait != 3'd4) begin
            ready_wait <= ready_wait + 3'd1;
            control_lost <= !ready_sync;
            state <= COMMAND_CHECK;
          end else if (control_lost)
            status <= STATUS_RESET;
          else
            status <= STATUS_DONE;
        end

        COMMAND_DISPATCH: begin
          step <= '0;
          if (status != STATUS_DONE)
            state <= REPLY_LENGTH;
          else if (writing)
            state <= WORD_FETCH;
          else
            state <= WORD_ISSUE;
        end

        // four data bytes, two clocks of buffer latency
        WORD_FETCH: begin
          step <= step + 1'b1;
          fetch_address <= word_offset + 11'(step[1:0]);
          if (step >= 3'd3)
            word <= {word[23:0], buffer_read_data};
          if (step == 3'd6)
            state <= WORD_ISSUE;
        end

        // The bus is loaded a clock before the request rises and is never
        // reset, so it cannot change while ctrl may still see the request.
        WORD_ISSUE:
          if (control_lost)
            state <= REPLY_LENGTH;
          else if (!acknowledge_sync) begin
            bus_write <= writing;
            bus_address <= first_address[16:0] + 17'(word_index);
            bus_write_data <= word;
            state <= WORD_REQUEST;
          end

        WORD_REQUEST: begin
          bus_request <= 1'b1;
          state <= WORD_WAIT;
        end

        WORD_WAIT:
          if (control_lost) begin
            bus_request <= 1'b0;
            state <= REPLY_LENGTH;
          end else if (acknowledge_sync) begin
            bus_request <= 1'b0;
            word <= bus_read_data;
            step <= '0;
            if (writing)
              state <= WORD_NEXT;
            else
              state <= WORD_STORE;
          end

        WORD_STORE: begin
          step <= step + 1'b1;
          buffer_write_enable <= 1'b1;
          buffer_write_address <= word_offset + 11'(step[1:0]);
          buffer_write_data <= word[31:24];
          word <= {word[23:0], 8'h00};
          if (step == 3'd3)
            state <= WORD_NEXT;
        end

        WORD_NEXT: begin
          step <= '0;
          word_index <= word_index + 1'b1;
          if (!writing)
            reply_words <= word_index + 1'b1;
          if (last_word)
            state <= REPLY_LENGTH;
          else if (writing)
            state <= WORD_FETCH;
          else
            state <= WORD_ISSUE;
        end

        REPLY_LENGTH: begin
          if (reply_kind != REPLY_UDP) begin
            reply_ip_length <= ip_total_length;
          end else if (control_lost && status == STATUS_DONE) begin
            status <= STATUS_RESET;
            reply_udp_length <= 16'd20;
            reply_ip_length <= 16'd40;
          end else begin
            reply_udp_length <= 16'd20 + {5'd0, reply_words, 2'b00};
            reply_ip_length <= 16'd40 + {5'd0, reply_words, 2'b00};
          end
          state <= REPLY_SUM;
        end

        REPLY_SUM: begin
          reply_sum <= header_sum + 20'(reply_ip_length);
          state <= REPLY_CHECKSUM;
        end

        REPLY_CHECKSUM: begin
          reply_ip_checksum <= ~fold_sum(32'(reply_sum));
          header_index <= '0;
          case (reply_kind)
            REPLY_ARP: begin
              header_last <= 6'd41;
              transmit_length <= 11'd42;
            end
            REPLY_ICMP: begin
              header_last <= 6'd37;
              transmit_length <= 11'(reply_ip_length) + 11'd14;
            end
            default: begin
              header_last <= 6'd53;
              transmit_length <= 11'(reply_ip_length) + 11'd14;
            end
          endcase
          state <= BUILD;
        end

        BUILD: begin
          header_index <= header_index + 1'b1;
          if (header_index == header_last)
            state <= SEND;
        end

        SEND: begin
          transmit_select <= 1'b1;
          state <= SEND_WAIT;
        end

        SEND_WAIT:
          if (!transmit_busy) begin
            transmit_select <= 1'b0;
            state <= RECEIVE_REQUEST;
          end

        default:
          state <= RECEIVE_REQUEST;
      endcase

      if (header_write) begin
        buffer_write_enable <= 1'b1;
        buffer_write_address <= 11'(header_address);
        buffer_write_data <= header_value;
      end
    end
  end

  assign transmit_start = state == SEND;

endmodule
