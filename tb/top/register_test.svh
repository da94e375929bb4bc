// Register protocol, ARP and ICMP echo over the Ethernet port

// Tone-table contents that survive a read-back: unused bits of TONE_AMP and
// TONE_CONTROL are kept at 0, and the reserved words read as 0.
function automatic words_t tone_words(input int first_tone, input int tones, input int seed);
  words_t words;
  for (int tone = first_tone; tone < first_tone + tones; tone++) begin
    logic [31:0] mix = 32'h9E3779B9 * (tone + 1) ^ 32'(seed);
    words.push_back(mix * 32'h85EBCA6B);
    words.push_back(mix * 32'hC2B2AE35);
    words.push_back({16'd0, mix[31:16]});
    words.push_back(mix ^ 32'h5A5A_A5A5);
    words.push_back({31'd0, mix[7]});
    words.push_back(32'd0);
    words.push_back(32'd0);
    words.push_back(32'd0);
  end
  return words;
endfunction

function automatic logic [31:0] tone_address(input int tone, input int field = 0);
  return REG_TONE_BASE + 32'(TONE_STRIDE * tone + field);
endfunction

// known check values of CRC-32 and the IPv4 header checksum
task automatic check_helpers();
  bytes_t digits = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
  bytes_t header = '{8'h45, 8'h00, 8'h00, 8'h73, 8'h00, 8'h00, 8'h40, 8'h00, 8'h40, 8'h11,
                     8'h00, 8'h00, 8'hc0, 8'ha8, 8'h00, 8'h01, 8'hc0, 8'ha8, 8'h00, 8'hc7};
  void'(host.check(crc32(digits) == 32'hCBF43926, $sformatf("CRC-32 check value %08h", crc32(digits))));
  void'(host.check(ip_checksum(header, 0, 20) == 16'hB861,
                   $sformatf("IPv4 header checksum %04h", ip_checksum(header, 0, 20))));
endtask

task automatic check_arp();
  bytes_t reply;
  bit received;
  bytes_t request = arp_request(CARD_IP);
  string error;
  host.send(request);
  host.await_frame(reply, received, 20us);
  if (host.check(received, "no ARP reply")) begin
    error = check_arp_reply(reply);
    void'(host.check(error == "", $sformatf("ARP reply: %s", error)));
  end

  request = arp_request(CARD_IP + 1);
  host.send(request);
  host.expect_silence(20us, "ARP request for another address");
endtask

task automatic check_echo(input int length, input logic [15:0] sequence_number);
  bytes_t data;
  bytes_t request;
  bytes_t reply;
  bit received;
  string error;
  for (int i = 0; i < length; i++) data.push_back(byte'(i * 7 + sequence_number));
  request = echo_request(16'hBEEF, sequence_number, data);
  host.send(request);
  host.await_frame(reply, received, 20us);
  if (host.check(received, $sformatf("no echo reply to %0d bytes", length))) begin
    error = check_echo_reply(reply, 16'hBEEF, sequence_number, data);
    void'(host.check(error == "", $sformatf("echo reply to %0d bytes: %s", length, error)));
  end
endtask

task automatic check_reset_values();
  words_t data;
  logic [31:0] build;
  host.read(REG_ID, 2, data);
  if (host.check(data.size() == 2, "ID and BUILD not read")) begin
    void'(host.check(data[0] == ID_VALUE, $sformatf("ID %08h, expected %08h", data[0], ID_VALUE)));
    build = data[1];
    void'(host.check(build[7:0] == 8'(P), $sformatf("BUILD reports P=%0d, expected %0d", build[7:0], P)));
    void'(host.check(build[15:8] == 8'(MAP_VERSION), $sformatf("BUILD map version %0d", build[15:8])));
  end
  host.expect_words(REG_OUT_CONTROL, '{32'd0, 32'd4096, 32'd0, 32'd0}, "OUT_CONTROL to CLIP_COUNT after reset");
  host.expect_words(REG_COMMIT_STATUS, '{32'd0, 32'd0, 32'd0}, "COMMIT_STATUS to SCRATCH after reset");
endtask

task automatic check_scratch();
  logic [31:0] patterns[4] = '{32'hA5A5_5A5A, 32'hFFFF_FFFF, 32'h0000_0000, 32'h1234_5678};
  foreach (patterns[i]) begin
    host.write_word(REG_SCRATCH, patterns[i]);
    host.expect_words(REG_SCRATCH, '{patterns[i]}, $sformatf("SCRATCH after writing %08h", patterns[i]));
  end
endtask

task automatic check_tone_table();
  words_t first = tone_words(0, 32, 1);
  words_t last = tone_words(96, 32, 2);
  words_t single;
  words_t data;

  // whole blocks of 256 words
  host.write(tone_address(0), first);
  host.expect_words(tone_address(0), first, "tones 0 to 31 by block");
  host.write(tone_address(96), last);
  host.expect_words(tone_address(96), last, "tones 96 to 127 by block");

  // single words into one tone, read back by block and singly
  single = tone_words(64, 1, 3);
  for (int field = 0; field < 5; field++) host.write_word(tone_address(64, field), single[field]);
  host.expect_words(tone_address(64), single, "tone 64 written by single words");
  for (int field = 0; field < 5; field++)
    host.expect_words(tone_address(64, field), '{single[field]}, $sformatf("tone 64 field %0d", field));

  // an odd-sized block across a tone boundary
  data = tone_words(40, 3, 4);
  data = data[3:20];
  host.write(tone_address(40, 3), data);
  host.expect_words(tone_address(40, 3), data, "18 words from tone 40 field 3");

  // the first block is still intact
  host.expect_words(tone_address(0), first, "tones 0 to 31 after other writes");
endtask

task automatic check_errors();
  words_t data;
  words_t none;
  byte unsigned status;
  bit ok;
  host.write_word(REG_SCRATCH, 32'h600D_F00D);

  // unmapped addresses
  host.read(32'h000C, 1, data, STATUS_UNMAPPED);
  host.read(REG_COMMIT_STATUS, 4, data, STATUS_UNMAPPED);
  host.read(32'h0FFF, 1, data, STATUS_UNMAPPED);
  host.read(tone_address(127, 7) + 1, 1, data, STATUS_UNMAPPED);
  host.read(tone_address(127), 9, data, STATUS_UNMAPPED);
  host.write(REG_SCRATCH, '{32'hBAD0_0001, 32'hBAD0_0002}, STATUS_UNMAPPED);
  host.expect_words(REG_SCRATCH, '{32'h600D_F00D}, "SCRATCH after an unmapped block write");

  // opcodes
  host.transact(8'd3, REG_SCRATCH, 16'd1, '{32'hBAD0_0003}, status, data, ok);
  if (ok) void'(host.check(status == STATUS_OPCODE, $sformatf("opcode 3: status %0d", status)));
  host.transact(8'd0, REG_ID, 16'd1, none, status, data, ok);
  if (ok) void'(host.check(status == STATUS_OPCODE, $sformatf("opcode 0: status %0d", status)));
  host.transact(OPCODE_WRITE | OPCODE_REPLY, REG_SCRATCH, 16'd1, '{32'hBAD0_0004}, status, data, ok);
  if (ok) void'(host.check(status == STATUS_OPCODE, $sformatf("opcode 82: status %0d", status)));
  host.expect_words(REG_SCRATCH, '{32'h600D_F00D}, "SCRATCH after bad opcodes");

  // counts and lengths
  host.read(REG_ID, 0, data, STATUS_COUNT);
  host.read(tone_address(0), MAX_WORDS + 1, data, STATUS_COUNT);
  host.write(REG_SCRATCH, none, STATUS_COUNT);
  host.transact(OPCODE_WRITE, REG_SCRATCH, 16'd1, '{32'hBAD0_0005, 32'hBAD0_0006}, status, data, ok);
  if (ok) void'(host.check(status == STATUS_COUNT, $sformatf("write of 2 words with count 1: status %0d", status)));
  host.transact(OPCODE_WRITE, REG_SCRATCH, 16'd2, '{32'hBAD0_0007}, status, data, ok);
  if (ok) void'(host.check(status == STATUS_COUNT, $sformatf("write of 1 word with count 2: status %0d", status)));
  host.expect_words(REG_SCRATCH, '{32'h600D_F00D}, "SCRATCH after bad counts");
endtask

// Frames the card must drop without an answer or an effect.
task automatic check_dropped_frames();
  words_t words = '{32'hBAD0_0010};
  bytes_t payload = register_request(16'h7000, OPCODE_WRITE, REG_SCRATCH, 16'd1, words);
  bytes_t request;

  request = udp_frame(CARD_PORT, 16'h7000, payload);
  host.send(request, 1);
  host.expect_silence(20us, "write with a bad FCS");

  request = udp_frame(CARD_PORT + 1, 16'h7001, payload);
  host.send(request);
  host.expect_silence(20us, "write to UDP port 4661");

  request = udp_frame(CARD_PORT, 16'h7002, payload, CARD_MAC ^ 48'h1);
  host.send(request);
  host.expect_silence(20us, "write to another MAC address");

  host.expect_words(REG_SCRATCH, '{32'h600D_F00D}, "SCRATCH after dropped frames");
endtask

// The frame counter runs at one frame per 512 ns. The window allows for
// the round trips of the two reads and for a counter that moves a whole
// superframe at a time.
task automatic check_frame_counter();
  logic [31:0] first;
  logic [31:0] second;
  realtime start;
  int expected;
  host.read_word(REG_FRAME_COUNT, first);
  start = $realtime;
  #20us;
  host.read_word(REG_FRAME_COUNT, second);
  expected = int'(($realtime - start) / 512ns);
  void'(host.check(second - first >= 32'(expected - 6 - P) && second - first <= 32'(expected + 4 + P),
                   $sformatf("FRAME_COUNT went from %0d to %0d in %0.0f ns", first, second, $realtime - start)));
endtask

task automatic register_test();
  check_helpers();
  wait_for_link();
  if (host.failures != 0) return;
  check_arp();
  check_echo(32, 16'd1);
  check_echo(57, 16'd2);
  check_reset_values();
  check_scratch();
  check_tone_table();
  check_errors();
  check_dropped_frames();
  check_frame_counter();
endtask
