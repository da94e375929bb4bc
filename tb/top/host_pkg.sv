// Host side of the Ethernet register protocol, for the top-level testbench
`timescale 1ns / 1ps

package host_pkg;

  typedef byte unsigned bytes_t[$];
  typedef logic [31:0] words_t[$];

  // addresses
  localparam logic [47:0] CARD_MAC = 48'h02_12_34_56_78_9a;
  localparam logic [31:0] CARD_IP = {8'd192, 8'd0, 8'd2, 8'd10};
  localparam logic [15:0] CARD_PORT = 16'd4660;
  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_01;
  localparam logic [31:0] HOST_IP = {8'd192, 8'd0, 8'd2, 8'd1};
  localparam logic [15:0] HOST_PORT = 16'd49152;
  localparam logic [47:0] BROADCAST_MAC = 48'hff_ff_ff_ff_ff_ff;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP = 16'h0806;
  localparam byte unsigned PROTOCOL_ICMP = 8'd1;
  localparam byte unsigned PROTOCOL_UDP = 8'd17;

  // register protocol
  localparam byte unsigned OPCODE_READ = 8'd1;
  localparam byte unsigned OPCODE_WRITE = 8'd2;
  localparam byte unsigned OPCODE_REPLY = 8'h80;

  localparam byte unsigned STATUS_DONE = 8'd0;
  localparam byte unsigned STATUS_OPCODE = 8'd1;
  localparam byte unsigned STATUS_COUNT = 8'd2;
  localparam byte unsigned STATUS_UNMAPPED = 8'd3;
  localparam byte unsigned STATUS_RESET = 8'd4;

  localparam int MAX_WORDS = 256;
  localparam int HEADER_BYTES = 12;

  // register map
  localparam logic [31:0] REG_ID = 32'h0000;
  localparam logic [31:0] REG_BUILD = 32'h0001;
  localparam logic [31:0] REG_OUT_CONTROL = 32'h0002;
  localparam logic [31:0] REG_OUT_GAIN = 32'h0003;
  localparam logic [31:0] REG_TEST_WORD = 32'h0004;
  localparam logic [31:0] REG_CLIP_COUNT = 32'h0005;
  localparam logic [31:0] REG_STATUS = 32'h0006;
  localparam logic [31:0] REG_FRAME_COUNT = 32'h0007;
  localparam logic [31:0] REG_COMMIT = 32'h0008;
  localparam logic [31:0] REG_COMMIT_STATUS = 32'h0009;
  localparam logic [31:0] REG_COMMIT_FRAME = 32'h000A;
  localparam logic [31:0] REG_SCRATCH = 32'h000B;
  localparam logic [31:0] REG_TONE_BASE = 32'h1000;
  localparam int TONE_STRIDE = 8;

  localparam logic [31:0] ID_VALUE = 32'h434D4253;
  localparam int MAP_VERSION = 2;

  // byte packing
  function automatic void put16(ref bytes_t buffer, input logic [15:0] value);
    buffer.push_back(value[15:8]);
    buffer.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref bytes_t buffer, input logic [31:0] value);
    put16(buffer, value[31:16]);
    put16(buffer, value[15:0]);
  endfunction

  function automatic void put48(ref bytes_t buffer, input logic [47:0] value);
    put16(buffer, value[47:32]);
    put32(buffer, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(const ref bytes_t buffer, input int at);
    if (at + 2 > buffer.size()) return 16'hxxxx;
    return {buffer[at], buffer[at+1]};
  endfunction

  function automatic logic [31:0] get32(const ref bytes_t buffer, input int at);
    return {get16(buffer, at), get16(buffer, at + 2)};
  endfunction

  function automatic logic [47:0] get48(const ref bytes_t buffer, input int at);
    return {get16(buffer, at), get32(buffer, at + 2)};
  endfunction

  function automatic bytes_t slice(const ref bytes_t buffer, input int first, input int count);
    bytes_t part;
    for (int i = first; i < first + count && i < buffer.size(); i++) part.push_back(buffer[i]);
    return part;
  endfunction

  // checksums
  function automatic logic [31:0] crc32(const ref bytes_t data);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [31:0] ones_sum(const ref bytes_t data, input int first, input int count,
                                           input logic [31:0] sum = 0);
    for (int i = 0; i < count; i += 2) begin
      logic [7:0] low = (i + 1 < count) ? data[first+i+1] : 8'd0;
      sum += {16'd0, data[first+i], low};
    end
    return sum;
  endfunction

  function automatic logic [15:0] fold(input logic [31:0] sum);
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return ~sum[15:0];
  endfunction

  function automatic logic [15:0] ip_checksum(const ref bytes_t data, input int first, input int count);
    return fold(ones_sum(data, first, count));
  endfunction

  function automatic logic [31:0] pseudo_header(input logic [31:0] source, input logic [31:0] destination,
                                                input byte unsigned protocol, input int length);
    return {16'd0, source[31:16]} + {16'd0, source[15:0]} + {16'd0, destination[31:16]}
         + {16'd0, destination[15:0]} + {24'd0, protocol} + length;
  endfunction

  // frame builders
  function automatic bytes_t ethernet(input logic [47:0] destination, input logic [47:0] source,
                                      input logic [15:0] ethertype, const ref bytes_t payload);
    bytes_t frame;
    put48(frame, destination);
    put48(frame, source);
    put16(frame, ethertype);
    frame = {frame, payload};
    while (frame.size() < 60) frame.push_back(8'd0);
    return frame;
  endfunction

  function automatic bytes_t ipv4(input logic [31:0] source, input logic [31:0] destination,
                                  input byte unsigned protocol, input logic [15:0] identification,
                                  const ref bytes_t payload);
    bytes_t packet;
    logic [15:0] checksum;
    put16(packet, 16'h4500);
    put16(packet, 16'(20 + payload.size()));
    put16(packet, identification);
    put16(packet, 16'h4000);
    packet.push_back(8'd64);
    packet.push_back(protocol);
    put16(packet, 16'h0000);
    put32(packet, source);
    put32(packet, destination);
    checksum = ip_checksum(packet, 0, 20);
    packet[10] = checksum[15:8];
    packet[11] = checksum[7:0];
    return {packet, payload};
  endfunction

  function automatic bytes_t udp(input logic [31:0] source_ip, input logic [31:0] destination_ip,
                                 input logic [15:0] source_port, input logic [15:0] destination_port,
                                 const ref bytes_t payload);
    bytes_t datagram;
    logic [15:0] checksum;
    int length = 8 + payload.size();
    put16(datagram, source_port);
    put16(datagram, destination_port);
    put16(datagram, 16'(length));
    put16(datagram, 16'h0000);
    datagram = {datagram, payload};
    checksum = fold(ones_sum(datagram, 0, length,
                             pseudo_header(source_ip, destination_ip, PROTOCOL_UDP, length)));
    if (checksum == 16'h0000) checksum = 16'hFFFF;
    datagram[6] = checksum[15:8];
    datagram[7] = checksum[7:0];
    return datagram;
  endfunction

  function automatic bytes_t register_request(input logic [15:0] sequence_number, input byte unsigned opcode,
                                              input logic [31:0] address, input logic [15:0] count,
                                              const ref words_t words);
    bytes_t payload;
    put16(payload, sequence_number);
    payload.push_back(opcode);
    payload.push_back(8'd0);
    put32(payload, address);
    put16(payload, count);
    put16(payload, 16'h0000);
    foreach (words[i]) put32(payload, words[i]);
    return payload;
  endfunction

  function automatic bytes_t udp_frame(input logic [15:0] destination_port, input logic [15:0] identification,
                                       const ref bytes_t payload, input logic [47:0] destination_mac = CARD_MAC);
    bytes_t datagram = udp(HOST_IP, CARD_IP, HOST_PORT, destination_port, payload);
    bytes_t packet = ipv4(HOST_IP, CARD_IP, PROTOCOL_UDP, identification, datagram);
    return ethernet(destination_mac, HOST_MAC, ETHERTYPE_IPV4, packet);
  endfunction

  function automatic bytes_t arp_request(input logic [31:0] target_ip);
    bytes_t body;
    put16(body, 16'd1);
    put16(body, ETHERTYPE_IPV4);
    body.push_back(8'd6);
    body.push_back(8'd4);
    put16(body, 16'd1);
    put48(body, HOST_MAC);
    put32(body, HOST_IP);
    put48(body, 48'd0);
    put32(body, target_ip);
    return ethernet(BROADCAST_MAC, HOST_MAC, ETHERTYPE_ARP, body);
  endfunction

  function automatic bytes_t echo_request(input logic [15:0] identifier, input logic [15:0] sequence_number,
                                          const ref bytes_t data);
    bytes_t message;
    bytes_t packet;
    logic [15:0] checksum;
    put16(message, 16'h0800);
    put16(message, 16'h0000);
    put16(message, identifier);
    put16(message, sequence_number);
    message = {message, data};
    checksum = ip_checksum(message, 0, message.size());
    message[2] = checksum[15:8];
    message[3] = checksum[7:0];
    packet = ipv4(HOST_IP, CARD_IP, PROTOCOL_ICMP, sequence_number, message);
    return ethernet(CARD_MAC, HOST_MAC, ETHERTYPE_IPV4, packet);
  endfunction

  // A received frame without preamble and FCS. The IPv4 checks below return
  // the payload of the IP packet, cut to its stated length because short
  // frames are padded.
  function automatic string check_ipv4(const ref bytes_t frame, input byte unsigned protocol,
                                       output bytes_t payload);
    int total;
    if (frame.size() < 34) return $sformatf("frame of %0d bytes is too short for IPv4", frame.size());
    if (get48(frame, 0) != HOST_MAC) return $sformatf("destination MAC %012h", get48(frame, 0));
    if (get48(frame, 6) != CARD_MAC) return $sformatf("source MAC %012h", get48(frame, 6));
    if (get16(frame, 12) != ETHERTYPE_IPV4) return $sformatf("ethertype %04h", get16(frame, 12));
    if (frame[14] != 8'h45) return $sformatf("IP version and header length %02h", frame[14]);
    total = int'(get16(frame, 16));
    if (total < 20 || 14 + total > frame.size())
      return $sformatf("IP total length %0d in a frame of %0d bytes", total, frame.size());
    if (14 + total < frame.size() && frame.size() > 60)
      return $sformatf("IP total length %0d leaves unpadded bytes in a frame of %0d", total, frame.size());
    if (ip_checksum(frame, 14, 20) != 16'h0000) return "IP header checksum";
    if ((get16(frame, 20) & 16'h3FFF) != 16'h0000) return $sformatf("IP fragment field %04h", get16(frame, 20));
    if (frame[22] == 8'd0) return "IP time to live is 0";
    if (frame[23] != protocol) return $sformatf("IP protocol %0d, expected %0d", frame[23], protocol);
    if (get32(frame, 26) != CARD_IP) return $sformatf("IP source %08h", get32(frame, 26));
    if (get32(frame, 30) != HOST_IP) return $sformatf("IP destination %08h", get32(frame, 30));
    payload = slice(frame, 34, total - 20);
    return "";
  endfunction

  function automatic string check_udp(const ref bytes_t frame, output bytes_t payload);
    bytes_t datagram;
    string error = check_ipv4(frame, PROTOCOL_UDP, datagram);
    int length;
    if (error != "") return error;
    if (datagram.size() < 8) return "UDP header cut short";
    length = int'(get16(datagram, 4));
    if (get16(datagram, 0) != CARD_PORT) return $sformatf("UDP source port %0d", get16(datagram, 0));
    if (get16(datagram, 2) != HOST_PORT) return $sformatf("UDP destination port %0d", get16(datagram, 2));
    if (length != datagram.size()) return $sformatf("UDP length %0d in an IP payload of %0d", length, datagram.size());
    if (get16(datagram, 6) != 16'h0000
        && fold(ones_sum(datagram, 0, length, pseudo_header(CARD_IP, HOST_IP, PROTOCOL_UDP, length))) != 16'h0000)
      return "UDP checksum";
    payload = slice(datagram, 8, length - 8);
    return "";
  endfunction

  function automatic string check_arp_reply(const ref bytes_t frame);
    if (frame.size() < 42) return $sformatf("ARP frame of %0d bytes", frame.size());
    if (get48(frame, 0) != HOST_MAC) return $sformatf("destination MAC %012h", get48(frame, 0));
    if (get48(frame, 6) != CARD_MAC) return $sformatf("source MAC %012h", get48(frame, 6));
    if (get16(frame, 12) != ETHERTYPE_ARP) return $sformatf("ethertype %04h", get16(frame, 12));
    if (get16(frame, 14) != 16'd1 || get16(frame, 16) != ETHERTYPE_IPV4 || frame[18] != 8'd6 || frame[19] != 8'd4)
      return "ARP hardware or protocol fields";
    if (get16(frame, 20) != 16'd2) return $sformatf("ARP operation %0d", get16(frame, 20));
    if (get48(frame, 22) != CARD_MAC) return $sformatf("ARP sender MAC %012h", get48(frame, 22));
    if (get32(frame, 28) != CARD_IP) return $sformatf("ARP sender IP %08h", get32(frame, 28));
    if (get48(frame, 32) != HOST_MAC) return $sformatf("ARP target MAC %012h", get48(frame, 32));
    if (get32(frame, 38) != HOST_IP) return $sformatf("ARP target IP %08h", get32(frame, 38));
    return "";
  endfunction

  function automatic string check_echo_reply(const ref bytes_t frame, input logic [15:0] identifier,
                                             input logic [15:0] sequence_number, const ref bytes_t data);
    bytes_t message;
    string error = check_ipv4(frame, PROTOCOL_ICMP, message);
    if (error != "") return error;
    if (message.size() != 8 + data.size()) return $sformatf("ICMP message of %0d bytes", message.size());
    if (get16(message, 0) != 16'h0000) return $sformatf("ICMP type and code %04h", get16(message, 0));
    if (ip_checksum(message, 0, message.size()) != 16'h0000) return "ICMP checksum";
    if (get16(message, 4) != identifier) return $sformatf("ICMP identifier %04h", get16(message, 4));
    if (get16(message, 6) != sequence_number) return $sformatf("ICMP sequence %04h", get16(message, 6));
    foreach (data[i]) if (message[8+i] != data[i]) return $sformatf("ICMP data differs at byte %0d", i);
    return "";
  endfunction

  class Request;
    logic [15:0] sequence_number;
    byte unsigned opcode;
    logic [31:0] address;
    logic [15:0] count;
    int frame_bytes;

    function new(input logic [15:0] sequence_number, input byte unsigned opcode, input logic [31:0] address,
                 input logic [15:0] count, input int frame_bytes);
      this.sequence_number = sequence_number;
      this.opcode = opcode;
      this.address = address;
      this.count = count;
      this.frame_bytes = frame_bytes;
    endfunction
  endclass

  // one Ethernet frame between the host and the PHY model
  class Frame;
    bytes_t data;
    bit bad_fcs;

    function new(const ref bytes_t data, input bit bad_fcs = 0);
      this.data = data;
      this.bad_fcs = bad_fcs;
    endfunction
  endclass

  class Host;
    mailbox #(Frame) transmit;
    mailbox #(Frame) receive;
    int checks;
    int failures;
    logic [15:0] next_sequence = 16'h0100;
    logic [15:0] next_identification = 16'h0001;
    realtime reply_timeout = 200us;

    function new(mailbox #(Frame) transmit, mailbox #(Frame) receive);
      this.transmit = transmit;
      this.receive = receive;
    endfunction

    function automatic bit check(input bit ok, input string what);
      checks++;
      if (!ok) begin
        failures++;
        $display("%t FAIL %s", $realtime, what);
      end
      return ok;
    endfunction

    task automatic send(const ref bytes_t data, input bit bad_fcs = 0);
      Frame frame = new(data, bad_fcs);
      transmit.put(frame);
    endtask

    task automatic await_frame(output bytes_t data, output bit received, input realtime timeout);
      Frame frame;
      realtime deadline = $realtime + timeout;
      received = 0;
      forever begin
        if (receive.try_get(frame)) begin
          data = frame.data;
          received = 1;
          return;
        end
        if ($realtime >= deadline) return;
        #8ns;
      end
    endtask

    // Fails on any frame the card sends within the wait.
    task automatic expect_silence(input realtime duration, input string what);
      bytes_t data;
      bit received;
      await_frame(data, received, duration);
      void'(check(!received, $sformatf("%s: the card answered with a frame of %0d bytes", what, data.size())));
    endtask

    // Waits for the reply with this sequence number. Any other frame is a
    // failure, because the card sends nothing unasked, but the wait goes on
    // so that one lost reply does not spoil the replies after it.
    task automatic await_reply(input logic [15:0] sequence_number, output bytes_t body, output bit received);
      realtime deadline = $realtime + reply_timeout;
      bytes_t reply;
      string error;
      received = 0;
      while ($realtime < deadline) begin
        await_frame(reply, received, deadline - $realtime);
        if (!received) break;
        error = check_udp(reply, body);
        if (error == "" && body.size() >= 2 && get16(body, 0) == sequence_number) return;
        void'(check(0, $sformatf("waiting for reply %04h: %s", sequence_number,
                                 error != "" ? error : $sformatf("reply %04h instead", get16(body, 0)))));
        received = 0;
      end
      void'(check(0, $sformatf("no reply to request %04h", sequence_number)));
    endtask

    // Sends one request without waiting for its reply.
    task automatic issue(input byte unsigned opcode, input logic [31:0] address, input logic [15:0] count,
                         const ref words_t words, output Request request);
      bytes_t payload = register_request(next_sequence, opcode, address, count, words);
      bytes_t frame = udp_frame(CARD_PORT, next_identification, payload);
      request = new(next_sequence, opcode, address, count, frame.size());
      next_sequence++;
      next_identification++;
      send(frame);
    endtask

    // Waits for the reply to a request and checks its header.
    task automatic complete(input Request request, output byte unsigned status, output words_t data, output bit ok);
      bytes_t body;
      bit received;
      int data_bytes;
      string name = $sformatf("reply %04h", request.sequence_number);
      ok = 0;
      status = 8'hFF;
      data = {};

      await_reply(request.sequence_number, body, received);
      if (!received) begin
        $display("%t       request %04h was opcode %0d, address %0h, count %0d", $realtime, request.sequence_number,
                 request.opcode, request.address, request.count);
        return;
      end
      if (!check(body.size() >= HEADER_BYTES, $sformatf("%s has %0d bytes", name, body.size()))) return;

      status = body[3];
      data_bytes = body.size() - HEADER_BYTES;
      ok = check(body[2] == (request.opcode | OPCODE_REPLY),
                 $sformatf("%s opcode %02h, expected %02h", name, body[2], request.opcode | OPCODE_REPLY));
      ok &= check(get32(body, 4) == request.address,
                  $sformatf("%s address %0h, expected %0h", name, get32(body, 4), request.address));
      ok &= check(get16(body, 8) == request.count,
                  $sformatf("%s count %0d, expected %0d", name, get16(body, 8), request.count));
      ok &= check(get16(body, 10) == 16'h0000, $sformatf("%s reserved field %04h", name, get16(body, 10)));
      if (request.opcode == OPCODE_READ && status == STATUS_DONE)
        ok &= check(data_bytes == 4 * int'(request.count),
                    $sformatf("%s carries %0d data bytes for %0d words", name, data_bytes, request.count));
      else
        ok &= check(data_bytes == 0, $sformatf("%s (opcode %0d, status %0d) carries %0d data bytes", name,
                                               request.opcode, status, data_bytes));
      for (int i = 0; i + 3 < data_bytes; i += 4) data.push_back(get32(body, HEADER_BYTES + i));
    endtask

    task automatic transact(input byte unsigned opcode, input logic [31:0] address, input logic [15:0] count,
                            input words_t words, output byte unsigned status, output words_t data,
                            output bit ok);
      Request request;
      drain();
      issue(opcode, address, count, words, request);
      complete(request, status, data, ok);
    endtask

    // Posted writes keep a few requests in flight, because the round trip
    // is several times the time the card needs for a short write. The limit
    // stays well inside the card's receive buffer.
    Request posted[$];
    int posted_bytes;
    int posted_limit = 8;
    int posted_byte_limit = 2048;

    task automatic post_write(input logic [31:0] address, input words_t words);
      Request request;
      issue(OPCODE_WRITE, address, 16'(words.size()), words, request);
      posted.push_back(request);
      posted_bytes += request.frame_bytes;
      while (posted.size() > 0 && (posted.size() >= posted_limit || posted_bytes > posted_byte_limit))
        retire_write();
    endtask

    task automatic retire_write();
      Request request = posted.pop_front();
      byte unsigned status;
      words_t data;
      bit ok;
      posted_bytes -= request.frame_bytes;
      complete(request, status, data, ok);
      if (ok)
        void'(check(status == STATUS_DONE, $sformatf("write of %0d words at %0h: status %0d", request.count,
                                                     request.address, status)));
    endtask

    task automatic drain();
      while (posted.size() > 0) retire_write();
    endtask

    task automatic read(input logic [31:0] address, input int count, output words_t data,
                        input byte unsigned expected_status = STATUS_DONE);
      byte unsigned status;
      words_t none;
      bit ok;
      transact(OPCODE_READ, address, 16'(count), none, status, data, ok);
      if (ok)
        void'(check(status == expected_status, $sformatf("read of %0d words at %0h: status %0d, expected %0d",
                                                         count, address, status, expected_status)));
    endtask

    task automatic write(input logic [31:0] address, input words_t words,
                         input byte unsigned expected_status = STATUS_DONE);
      byte unsigned status;
      words_t data;
      bit ok;
      transact(OPCODE_WRITE, address, 16'(words.size()), words, status, data, ok);
      if (ok)
        void'(check(status == expected_status, $sformatf("write of %0d words at %0h: status %0d, expected %0d",
                                                         words.size(), address, status, expected_status)));
    endtask

    task automatic read_word(input logic [31:0] address, output logic [31:0] value);
      words_t data;
      read(address, 1, data);
      value = data.size() == 1 ? data[0] : 32'hxxxxxxxx;
    endtask

    task automatic write_word(input logic [31:0] address, input logic [31:0] value);
      write(address, {value});
    endtask

    // Reads back a block and compares it word by word.
    task automatic expect_words(input logic [31:0] address, input words_t expected, input string what);
      words_t data;
      int wrong = 0;
      read(address, expected.size(), data);
      if (data.size() != expected.size()) begin
        void'(check(0, $sformatf("%s: %0d words read, %0d expected", what, data.size(), expected.size())));
        return;
      end
      foreach (expected[i])
        if (data[i] !== expected[i]) begin
          if (wrong < 8)
            $display("%t       %s: address %0h read %08h, expected %08h", $realtime, what, address + i, data[i],
                     expected[i]);
          wrong++;
        end
      void'(check(wrong == 0, $sformatf("%s: %0d of %0d words differ", what, wrong, expected.size())));
    endtask
  endclass

endpackage
