// Directed tests of each domain's reset alone, judged at the pins and registers

// Timed releases. A reset is held by forcing the synchronizer as in the
// system test. To release it at a chosen clock, the first stages are let go
// first, so that the hold count runs out while the output register is still
// forced, and the register is let go right after an edge. The reset then
// falls at the next edge, and the logic sees it low from the edge after.
task automatic hold_domain(input string domain);
  case (domain)
    "rgmii_rx": force `TB_RGMII_RX_SCOPE.reset_chain = 2'b11;
    default: hold_reset(domain, 1);
  endcase
endtask

task automatic prime_domain(input string domain);
  case (domain)
    "syn": release `TB_RESET_SCOPE.syn_reset.release_sync;
    "dac_slow": release `TB_RESET_SCOPE.dac_slow_reset.release_sync;
    "ctrl": release `TB_RESET_SCOPE.ctrl_reset.release_sync;
    "eth": release `TB_RESET_SCOPE.eth_reset.release_sync;
    "link_tx": release `TB_RESET_SCOPE.link_tx_reset.release_sync;
    "link_rx": release `TB_RESET_SCOPE.link_rx_reset.release_sync;
    "osc": release `TB_RESET_SCOPE.osc_reset.release_sync;
    // The chain's output stage alone stays set, so it clears at the next edge
    "rgmii_rx": force `TB_RGMII_RX_SCOPE.reset_chain = 2'b10;
    default: void'(host.check(0, $sformatf("no reset synchronizer for domain '%s'", domain)));
  endcase
  repeat (24) domain_edge(domain);
endtask

task automatic fire_domain(input string domain);
  case (domain)
    "syn": release `TB_RESET_SCOPE.syn_reset.reset_register;
    "dac_slow": release `TB_RESET_SCOPE.dac_slow_reset.reset_register;
    "ctrl": release `TB_RESET_SCOPE.ctrl_reset.reset_register;
    "eth": release `TB_RESET_SCOPE.eth_reset.reset_register;
    "link_tx": release `TB_RESET_SCOPE.link_tx_reset.reset_register;
    "link_rx": release `TB_RESET_SCOPE.link_rx_reset.reset_register;
    "osc": release `TB_RESET_SCOPE.osc_reset.reset_register;
    "rgmii_rx": release `TB_RGMII_RX_SCOPE.reset_chain;
    default: ;
  endcase
endtask

task automatic domain_edge(input string domain);
  case (domain)
    "syn": @(posedge dut.syn_clk);
    "dac_slow": @(posedge dut.dac_slow_clk);
    "ctrl": @(posedge dut.ctrl_clk);
    "eth": @(posedge dut.eth_clk);
    "link_tx": @(posedge dut.link_tx_clock);
    "link_rx": @(posedge dut.link_rx_clk);
    "osc": @(posedge dut.osc_clk);
    "rgmii_rx": @(posedge dut.rgmii_rx_clk);
    default: #8ns;
  endcase
endtask

function automatic logic domain_reset_level(input string domain);
  case (domain)
    "syn": return dut.syn_rst;
    "dac_slow": return dut.dac_slow_rst;
    "ctrl": return dut.ctrl_rst;
    "eth": return dut.eth_rst;
    "link_tx": return dut.link_tx_rst;
    "link_rx": return dut.link_rx_rst;
    "osc": return dut.clocks.osc_rst;
    "rgmii_rx": return dut.control.rx_rst;
    default: return 1'bx;
  endcase
endfunction

function automatic realtime domain_period(input string domain);
  case (domain)
    "syn": return P == 2 ? 8ns : 12ns;
    "ctrl": return CONTROL_PERIOD;
    "osc": return 26ns;
    default: return 8ns;
  endcase
endfunction

// Releases right after the next edge and returns the first clock edge at
// which the domain's logic sees its reset low.
task automatic release_domain(input string domain, output realtime first_clock);
  realtime deadline;
  domain_edge(domain);
  #100ps;
  fire_domain(domain);
  deadline = $realtime + 200ns;
  while (domain_reset_level(domain) !== 1'b0 && $realtime < deadline) #10ps;
  void'(host.check(domain_reset_level(domain) === 1'b0, $sformatf("%s reset never fell after its release", domain)));
  domain_edge(domain);
  first_clock = $realtime;
endtask

// The same, aimed so that the first clock out of reset comes at a given time
task automatic release_at(input string domain, input realtime target, output realtime first_clock);
  realtime period = domain_period(domain);
  if (target - 1.5 * period > $realtime) #(target - 1.5 * period - $realtime);
  release_domain(domain, first_clock);
endtask

// Clocks from the first clock out of reset to the clock at which the logic
// first sees a port signal change, both taken on the domain's edges. 0
// means that it sees the change in its first clock.
function automatic int clocks_between(input realtime first_clock, input realtime seen, input realtime period);
  return int'((seen - first_clock) / period);
endfunction

// Outbound link pins

typedef struct {
  realtime start;
  int symbols;
  bit whole;
  bit crc_ok;
  logic [31:0] frame_header;
  demodulator_pkg::link_words_t words;
} outbound_frame_t;

localparam int OUTBOUND_FRAME_SYMBOLS = (32 + 32 + 32 * 128 + 32 + 5) / 6;

outbound_frame_t outbound_frames[$];
bit outbound_watch;
bit outbound_hunting = 1'b1;
bit outbound_in_frame;
demodulator_pkg::bits_t outbound_bits;
realtime outbound_start;
int outbound_stray;
int outbound_reset_wrong;
int outbound_reset_age;
logic [2:0] outbound_rising;

always @(posedge link_tx_clk) outbound_rising = link_tx_data;

always @(negedge link_tx_clk) begin
  logic [5:0] symbol;
  symbol = {outbound_rising[2], link_tx_data[2], outbound_rising[1], link_tx_data[1], outbound_rising[0],
            link_tx_data[0]};
  outbound_reset_age = dut.link_tx_rst ? outbound_reset_age + 1 : 0;
  if (outbound_watch) take_outbound(symbol);
end

function automatic void take_outbound(input logic [5:0] symbol);
  import demodulator_pkg::*;

  // The core and the output cells hold two symbols in flight
  if (outbound_reset_age > 0) begin
    if (outbound_in_frame) begin
      outbound_frame_t cut;
      cut.start = outbound_start;
      cut.symbols = outbound_bits.size() / SYMBOL_BITS;
      cut.whole = 1'b0;
      cut.crc_ok = 1'b0;
      outbound_frames.push_back(cut);
      outbound_in_frame = 1'b0;
    end
    outbound_hunting = 1'b1;
    if (outbound_reset_age > 3 && symbol !== IDLE) outbound_reset_wrong++;
    return;
  end

  if (outbound_hunting) begin
    if (symbol === IDLE) outbound_hunting = 1'b0;
  end else if (!outbound_in_frame) begin
    if (symbol === MARKER_START) begin
      outbound_in_frame = 1'b1;
      outbound_start = $realtime;
      outbound_bits.delete();
      for (int i = 5; i >= 0; i--) outbound_bits.push_back(symbol[i]);
    end else if (symbol !== IDLE) begin
      outbound_stray++;
    end
  end else begin
    for (int i = 5; i >= 0; i--) outbound_bits.push_back(symbol[i]);
    if (outbound_bits.size() == OUTBOUND_FRAME_SYMBOLS * SYMBOL_BITS) begin
      outbound_frame_t frame;
      logic [31:0] marker;
      logic [31:0] crc;
      for (int i = 0; i < 32; i++) begin
        marker[31-i] = outbound_bits[i];
        frame.frame_header[31-i] = outbound_bits[32+i];
        crc[31-i] = outbound_bits[64+32*WORDS+i];
      end
      for (int word = 0; word < WORDS; word++) begin
        logic [31:0] value;
        for (int i = 0; i < 32; i++) value[31-i] = outbound_bits[64+32*word+i];
        frame.words.push_back(value);
      end
      frame.start = outbound_start;
      frame.symbols = OUTBOUND_FRAME_SYMBOLS;
      frame.whole = marker === MARKER;
      frame.crc_ok = crc === link_crc32(outbound_bits, 32, 32 + 32 * WORDS);
      for (int i = 32 + 32 + 32 * WORDS + 32; i < outbound_bits.size(); i++)
        if (outbound_bits[i] != IDLE[outbound_bits.size() - 1 - i]) frame.crc_ok = 1'b0;
      outbound_frames.push_back(frame);
      outbound_in_frame = 1'b0;
    end
  end
endfunction

function automatic bit same_frame(input outbound_frame_t first, input outbound_frame_t second);
  if (first.frame_header !== second.frame_header || first.words.size() != second.words.size()) return 0;
  foreach (first.words[i]) if (first.words[i] !== second.words[i]) return 0;
  return 1;
endfunction

// Frames that started in a window, whole or cut
function automatic int frames_started(input realtime from, input realtime to, output int index);
  int count = 0;
  index = -1;
  foreach (outbound_frames[i])
    if (outbound_frames[i].start >= from && outbound_frames[i].start < to) begin
      if (index < 0) index = i;
      count++;
    end
  return count;
endfunction

// Inbound link frames

int inbound_count = 1;

// Sends a good inbound frame whose first symbol leaves at or after the given
// time, and returns when that is.
function automatic realtime send_inbound(input realtime start);
  import demodulator_pkg::*;
  LinkFrame frame = new();
  symbols_t symbols;
  realtime period = 8ns;
  frame.kind = 0;
  frame.frame_header = link_header(inbound_count, TYPE_ERRORS);
  for (int i = 0; i < WORDS; i++) frame.words.push_back(32'((i * 37 + inbound_count) & 16'h0fff));
  frame.crc = frame_crc(frame.frame_header, frame.words, 16);
  symbols = frame_symbols(frame.frame_header, frame.words, 16, frame.crc);
  frame.time_clocks = longint'((start + demod.rx_latency + symbols.size() * period) / CONTROL_PERIOD + 0.999);
  inbound_count++;
  demod.send(frame, inbound_count);
  return frame.time_clocks * CONTROL_PERIOD - demod.rx_latency - symbols.size() * period;
endfunction

localparam realtime INBOUND_FRAME_TIME = 358 * 8ns;
localparam logic [31:0] REG_LINK_CRC_ERRORS = 32'h0031;

task automatic read_link_counters(output logic [31:0] counters[3]);
  words_t data;
  host.read(REG_LINK_CRC_ERRORS, 3, data);
  foreach (counters[i]) counters[i] = data.size() == 3 ? data[i] : 32'hxxxxxxxx;
endtask

// Replies and silence

task automatic expect_id_reply(input Request request, input string what, output bit answered);
  byte unsigned status;
  words_t data;
  bit ok;
  host.complete(request, status, data, ok);
  answered = ok;
  void'(host.check(ok && status == STATUS_DONE && data.size() == 1 && data[0] == ID_VALUE,
                   $sformatf("%s: status %0d with %0d words", what, status, data.size())));
endtask

// Waits for an answer that may or may not come and returns its status, or
// -1 for none.
task automatic optional_reply(input Request request, input realtime limit, output int status, output words_t data);
  bytes_t frame;
  bytes_t body;
  bit received;
  status = -1;
  data = {};
  host.await_frame(frame, received, limit);
  if (!received) return;
  if (!host.check(check_udp(frame, body) == "" && body.size() >= HEADER_BYTES
                  && get16(body, 0) == request.sequence_number, "unexpected frame from the card")) return;
  status = body[3];
  for (int i = HEADER_BYTES; i + 3 < body.size(); i += 4) data.push_back(get32(body, i));
endtask

// First clock after each release

string first_clock_summary[$];

// rgmii_rx and eth: a read whose frame reaches the receive MAC around the
// release. A frame that starts in the first clock or later is answered, and
// one whose start delimiter came during the reset is dropped. An eth reset
// holds the receive MAC in reset too, for two more receive clocks.
task automatic first_clock_receive(input string domain);
  int seen_first = 0;
  for (int delay = 0; delay <= 16; delay++) begin
    Request request;
    words_t none;
    words_t data;
    realtime first_clock;
    realtime started;
    int offset;
    int status;
    string result;

    #2us;
    hold_domain(domain);
    prime_domain(domain);
    @(negedge dut.rgmii_rx_clk);
    fork
      begin
        host.issue(OPCODE_READ, REG_ID, 16'd1, none, request);
        repeat (delay) @(posedge dut.rgmii_rx_clk);
        release_domain(domain, first_clock);
      end
      begin
        @(posedge dut.control.receiver.rx_dv);
        @(posedge dut.rgmii_rx_clk);
        started = $realtime;
      end
    join

    offset = clocks_between(first_clock, started, 8ns);
    optional_reply(request, 8us, status, data);
    result = status < 0 ? "no reply" : $sformatf("status %0d", status);
    $display("%t %s first clock: the frame reaches the MAC %0d clocks after the first clock out of reset, %s",
             $realtime, domain, offset, result);
    if (offset >= 0) begin
      void'(host.check(status == STATUS_DONE && data.size() == 1 && data[0] == ID_VALUE,
                       $sformatf("%s: a read that starts %0d clocks after the release gets %s", domain, offset,
                                 result)));
      if (offset == 0) seen_first++;
    end else if (offset <= -10) begin
      void'(host.check(status < 0, $sformatf("%s: a read whose start delimiter came in the reset gets %s", domain,
                                             result)));
    end else begin
      void'(host.check(status < 0 || status == STATUS_DONE && data.size() == 1 && data[0] == ID_VALUE,
                       $sformatf("%s: a read cut by the release gets %s", domain, result)));
    end
  end
  void'(host.check(seen_first > 0, $sformatf("%s: no read reached the MAC in the first clock", domain)));
  first_clock_summary.push_back($sformatf("%s %0d", domain, seen_first));
endtask

// A write already passed to ctrl completes there when eth is reset, and its
// reply is lost.
task automatic eth_reset_behind_access();
  Request request;
  logic [31:0] value;
  int status;
  words_t data;
  words_t value_word = '{32'h5A5A_0123};
  host.write_word(REG_SCRATCH, 32'h0);
  host.issue(OPCODE_WRITE, REG_SCRATCH, 16'd1, value_word, request);
  @(posedge dut.control.registers.request_sync);
  hold_reset("eth", 1);
  #(64 * CONTROL_PERIOD);
  hold_reset("eth", 0);
  optional_reply(request, 6us, status, data);
  void'(host.check(status < 0, $sformatf("a write cut by an eth reset was answered with status %0d", status)));
  host.read_word(REG_SCRATCH, value);
  void'(host.check(value === 32'h5A5A_0123, $sformatf("a write passed to ctrl before an eth reset left SCRATCH %08h",
                                                       value)));
endtask

// ctrl: a read whose request the MAC classifies around the first control
// clock out of reset. From that clock on it must be served. The offset is
// counted in eth clocks, from the first ctrl clock out of reset to the eth
// clock that classifies the request.
localparam logic [4:0] ENGINE_CLASSIFY = 5'd4;

task automatic first_clock_ctrl();
  realtime lead;
  realtime committed;
  realtime classified;
  Request request;
  words_t none;
  int seen_first = 0;
  int first_served = 1000;
  bit answered;

  // Frame end at the MAC to the eth clock that classifies it
  host.issue(OPCODE_READ, REG_ID, 16'd1, none, request);
  @(posedge dut.control.fifo_commit);
  committed = $realtime;
  wait (dut.control.engine.state == ENGINE_CLASSIFY);
  @(posedge dut.eth_clk);
  lead = $realtime - committed;
  expect_id_reply(request, "ID read before the ctrl resets", answered);

  for (int placement = -6; placement <= 8; placement++) begin
    realtime first_clock;
    int offset;
    int status;
    words_t data;
    string result;

    #2us;
    hold_domain("ctrl");
    prime_domain("ctrl");
    host.issue(OPCODE_READ, REG_ID, 16'd1, none, request);
    @(posedge dut.control.fifo_commit);
    fork
      release_at("ctrl", $realtime + lead - placement * 8ns, first_clock);
      begin
        wait (dut.control.engine.state == ENGINE_CLASSIFY);
        @(posedge dut.eth_clk);
        classified = $realtime;
      end
    join
    offset = clocks_between(first_clock, classified, 8ns);
    optional_reply(request, 8us, status, data);
    result = status < 0 ? "no reply" : $sformatf("status %0d with %0d words", status, data.size());
    $display("%t ctrl first clock: the read is classified %0d eth clocks after the first ctrl clock out of reset, %s",
             $realtime, offset, result);
    if (status == STATUS_DONE && offset < first_served) first_served = offset;
    if (offset >= 0) begin
      if (offset <= 1) seen_first++;
      void'(host.check(status == STATUS_DONE && data.size() == 1 && data[0] == ID_VALUE,
                       $sformatf("ctrl: a read classified %0d eth clocks after the release gets %s", offset, result)));
    end else begin
      void'(host.check(status == STATUS_RESET && data.size() == 0
                       || status == STATUS_DONE && data.size() == 1 && data[0] == ID_VALUE,
                       $sformatf("ctrl: a read classified in the reset gets %s", result)));
    end
  end
  void'(host.check(seen_first > 0, "ctrl: no read was classified in the first clock"));
  first_clock_summary.push_back($sformatf("ctrl %0d (first served at %0d eth clocks)", seen_first, first_served));
endtask

// Polls COMMIT_STATUS and COMMIT_FRAME until busy clears
task automatic await_commit(output logic [31:0] status, output logic [31:0] landed_frame);
  words_t data;
  realtime deadline = $realtime + 200us;
  status = 32'h1;
  landed_frame = 32'hFFFF_FFFF;
  while (status[0] !== 1'b0 && $realtime < deadline) begin
    host.read(REG_COMMIT_STATUS, 2, data);
    if (data.size() != 2) break;
    status = data[0];
    landed_frame = data[1];
  end
endtask

// syn: a commit request that the synthesis side sees around its first
// clock. It lands once, right after the restart. The lead from the eth bus
// request to the synthesis side is taken from a commit without a reset.
task automatic first_clock_syn();
  real placements[] = '{-40.0, -3.0, -2.5, -2.0, -1.5, -1.0, -0.5, 0.0, 0.5, 1.0, 1.5, 2.0, 3.0};
  int seen_first = 0;
  realtime period = domain_period("syn");
  realtime lead;
  realtime asked;
  logic [31:0] status;
  logic [31:0] landed_frame;
  logic [7:0] generation;
  words_t commit_word = '{32'd0};
  Request commit;
  words_t data;
  byte unsigned code;
  bit ok;

  host.write(tone_address(0), '{32'h0200_0000, 32'd0, 32'd20000, 32'd0, 32'd1});
  host.issue(OPCODE_WRITE, REG_COMMIT, 16'd1, commit_word, commit);
  @(posedge dut.control.bus_request);
  asked = $realtime;
  @(posedge dut.tones.commit_control.request_seen);
  @(posedge dut.syn_clk);
  lead = $realtime - asked;
  host.complete(commit, code, data, ok);
  await_commit(status, landed_frame);
  generation = status[15:8];

  foreach (placements[k]) begin
    realtime first_clock;
    realtime seen;
    int offset;

    #4us;
    host.write(tone_address(0), '{32'h0200_0000 + 32'(k + 1) * 32'h0010_0000});
    hold_domain("syn");
    prime_domain("syn");
    host.issue(OPCODE_WRITE, REG_COMMIT, 16'd1, commit_word, commit);
    @(posedge dut.control.bus_request);
    fork
      release_at("syn", $realtime + lead - placements[k] * period, first_clock);
      begin
        @(posedge dut.tones.commit_control.request_seen);
        @(posedge dut.syn_clk);
        seen = $realtime;
      end
    join
    offset = clocks_between(first_clock, seen, period);
    if (offset == 0) seen_first++;
    host.complete(commit, code, data, ok);
    void'(host.check(ok && code == STATUS_DONE, $sformatf("syn: COMMIT write gets status %0d", code)));
    generation++;
    await_commit(status, landed_frame);
    $display("%t syn first clock: commit seen %0d clocks after the first clock out of reset, generation %0d, COMMIT_FRAME %0d",
             $realtime, offset, status[15:8], landed_frame);
    void'(host.check(status[0] === 1'b0 && status[1] === 1'b0 && status[15:8] === generation
                     && landed_frame <= 32'(2 * P),
                     $sformatf("syn: a commit seen %0d clocks after the release: status %08h, COMMIT_FRAME %0d, expected generation %0d at frame 0 to %0d",
                               offset, status, landed_frame, generation, 2 * P)));
  end
  void'(host.check(seen_first > 0, "syn: no commit request was seen in the first clock"));
  first_clock_summary.push_back($sformatf("syn %0d", seen_first));
endtask

// link_tx: the send toggle seen around the first clock. A send seen from the
// first clock on leaves whole, one seen in the reset is dropped.
realtime send_lead = -1;

task automatic first_clock_link_tx(input outbound_frame_t reference);
  int placements[] = '{-3, -2, -1, 0, 1, 2, 3};
  int seen_first = 0;
  foreach (placements[k]) begin
    realtime first_clock;
    realtime seen;
    realtime sent;
    int offset;
    int count;
    int index;

    @(posedge dut.send);
    #6.5us;
    hold_domain("link_tx");
    prime_domain("link_tx");
    @(posedge dut.send);
    sent = $realtime;
    fork
      release_at("link_tx", sent + send_lead - placements[k] * 8ns, first_clock);
      begin
        @(dut.link_out.core.send_seen);
        @(posedge dut.link_tx_clock);
        seen = $realtime;
      end
    join
    offset = clocks_between(first_clock, seen, 8ns);
    #7us;
    count = frames_started(sent, sent + 7us, index);
    $display("%t link_tx first clock: send seen %0d clocks after the first clock out of reset, %0d frames", $realtime,
             offset, count);
    if (offset >= 0) begin
      if (offset == 0) seen_first++;
      if (host.check(count == 1, $sformatf("link_tx: a send seen %0d clocks after the release gives %0d frames", offset,
                                           count)))
        void'(host.check(outbound_frames[index].whole && outbound_frames[index].crc_ok
                         && same_frame(outbound_frames[index], reference),
                         $sformatf("link_tx: the frame of a send seen %0d clocks after the release is not whole",
                                   offset)));
    end else begin
      void'(host.check(count == 0, $sformatf("link_tx: a send seen in the reset gives %0d frames", count)));
    end
  end
  void'(host.check(seen_first > 0, "link_tx: no send was seen in the first clock"));
  first_clock_summary.push_back($sformatf("link_tx %0d", seen_first));
endtask

// dac_slow: TEST_WORD written around the release, over the fixed-word
// pattern. After the release the pins carry mid-scale until ctrl has sent
// the settings again, then the old word only if the write came after that
// transfer was loaded, then the new word. The offset is that of the write's
// ctrl clock from the first dac_slow clock out of reset, in dac_slow clocks.
task automatic first_clock_dac_slow();
  logic [13:0] old_i = 14'h0123;
  logic [13:0] old_q = 14'h3e45;
  int seen_first = 0;
  int transfer_first = 1000;
  host.write(REG_OUT_CONTROL, '{32'h22, 32'd4096, {2'b0, old_q, 2'b0, old_i}});
  capture.offset_binary = 1'b0;
  for (int delay = 0; delay <= 20; delay++) begin
    logic [13:0] new_i = 14'h0200 + 14'(delay * 16);
    logic [13:0] new_q = 14'h3d00 - 14'(delay * 16);
    Request write;
    byte unsigned code;
    words_t data;
    bit ok;
    realtime first_clock;
    realtime landed;
    realtime loaded;
    realtime taken;
    int offset;
    int transfer;
    int state = 0;
    int wrong = 0;
    int words = 0;
    words_t test_word;

    #2us;
    hold_domain("dac_slow");
    prime_domain("dac_slow");
    test_word = '{{2'b0, new_q, 2'b0, new_i}};
    host.issue(OPCODE_WRITE, REG_TEST_WORD, 16'd1, test_word, write);
    fork
      begin
        @(posedge dut.control.bus_request);
        repeat (delay) @(posedge dut.dac_slow_clk);
        release_domain("dac_slow", first_clock);
        capture.stamps.delete();
        capture.i_words.delete();
        capture.q_words.delete();
        capture.stamped = 1'b1;
      end
      begin
        @(dut.out_test_i);
        landed = $realtime;
      end
      begin
        wait (dut.dac_slow_rst === 1'b1);
        @(negedge dut.dac_slow_rst);
        @(dut.output_stage.control.request);
        loaded = $realtime;
        @(dut.output_stage.control.request_seen);
        @(posedge dut.dac_slow_clk);
        taken = $realtime;
      end
    join
    host.complete(write, code, data, ok);
    #3us;
    capture.stamped = 1'b0;
    offset = clocks_between(first_clock, landed, 8ns);
    transfer = clocks_between(first_clock, taken, 8ns);
    if (transfer < transfer_first) transfer_first = transfer;
    if (offset >= -1 && offset <= 0) seen_first++;

    // mid-scale, then the old word if allowed, then the new word
    foreach (capture.i_words[i]) begin
      logic [13:0] i_word;
      logic [13:0] q_word;
      i_word = 14'(capture.i_words[i]);
      q_word = 14'(capture.q_words[i]);
      words++;
      if (i_word == new_i && q_word == new_q) state = 2;
      else if (i_word == old_i && q_word == old_q && state <= 1 && landed >= loaded) state = 1;
      else if (!(i_word == 0 && q_word == 0 && state == 0)) wrong++;
    end
    $display("%t dac_slow first clock: TEST_WORD lands %0d clocks from the first clock out of reset, the first settings are taken at clock %0d, %0d words, %0d wrong",
             $realtime, offset, transfer, words, wrong);
    void'(host.check(words > 500 && state == 2 && wrong == 0,
                     $sformatf("dac_slow: TEST_WORD landing %0d clocks from the release: %0d of %0d words wrong, %s",
                               offset, wrong, words, state == 2 ? "new word seen" : "new word never seen")));
    old_i = new_i;
    old_q = new_q;
  end
  host.write(REG_OUT_CONTROL, '{32'h0});
  void'(host.check(seen_first > 0, "dac_slow: no TEST_WORD write landed in the first ctrl clock out of reset"));
  first_clock_summary.push_back($sformatf("dac_slow %0d (first transfer at clock %0d)", seen_first, transfer_first));
endtask

// link_rx: the first symbol after the release counts toward the 64 idle
// symbols that the receiver needs before a frame.
localparam logic [5:0] LINK_IDLE = 6'h15;

task automatic first_clock_link_rx();
  int seen[2];
  logic [31:0] earlier[3];
  logic [31:0] after[3];
  realtime start;

  // The first frame after a silent link is always dropped
  demod.origin = 0;
  for (int i = 0; i < 2; i++) begin
    start = send_inbound($realtime + 1us);
    #(start + INBOUND_FRAME_TIME + 1us - $realtime);
  end
  read_link_counters(earlier);
  void'(host.check(earlier[2] >= 1, "link_rx: the second inbound frame was not counted"));

  for (int placement = 60; placement <= 68; placement++) begin
    realtime first_clock;
    realtime marker = -1;
    int idles;
    bit expect_frame;

    hold_domain("link_rx");
    prime_domain("link_rx");
    start = send_inbound($realtime + 2us);
    fork
      release_at("link_rx", start + 3 * 8ns - placement * 8ns, first_clock);
      begin
        while (marker < 0 && $realtime < start + 1us) begin
          @(posedge dut.link_rx_clk);
          #100ps;
          if (dut.link_in.core.direct_symbol !== LINK_IDLE && dut.link_rx_rst === 1'b0) marker = $realtime;
        end
        @(posedge dut.link_rx_clk);
        marker = $realtime;
      end
    join
    idles = clocks_between(first_clock, marker, 8ns);
    #(start + INBOUND_FRAME_TIME + 1us - $realtime);
    read_link_counters(after);
    expect_frame = idles >= 64;
    $display("%t link_rx first clock: %0d idle symbols from the first clock to the marker, LINK_FRAMES %0d to %0d",
             $realtime, idles, earlier[2], after[2]);
    void'(host.check(after[2] == earlier[2] + 32'(expect_frame),
                     $sformatf("link_rx: a frame after %0d idle symbols from the release %s counted", idles,
                               expect_frame ? "was not" : "was")));
    void'(host.check(after[0] == earlier[0] && after[1] == earlier[1],
                     $sformatf("link_rx: CRC errors %0d to %0d, alignment losses %0d to %0d", earlier[0], after[0],
                               earlier[1], after[1])));
    if (idles == 63 || idles == 64) seen[idles - 63]++;

    // the next frame comes after a long idle run and must count
    earlier = after;
    start = send_inbound($realtime + 1us);
    #(start + INBOUND_FRAME_TIME + 1us - $realtime);
    read_link_counters(after);
    void'(host.check(after[2] == earlier[2] + 1, "link_rx: the frame after a placement was not counted"));
    earlier = after;
  end
  void'(host.check(seen[0] > 0 && seen[1] > 0, "link_rx: no placement put 63 or 64 idle symbols before the marker"));
  first_clock_summary.push_back($sformatf("link_rx 63:%0d 64:%0d", seen[0], seen[1]));
endtask

// A comb of four tones from a host commit, the output at reset gain and format
task automatic load_comb(input int amplitude);
  words_t tones;
  logic [31:0] status;
  for (int tone = 0; tone < 4; tone++)
    tones = {tones, 32'h0100_0000 + 32'(tone) * 32'h1234_5678, 32'(tone) << 30, 32'(amplitude), 32'd0, 32'd1,
             32'd0, 32'd0, 32'd0};
  host.write(REG_TONE_BASE, tones);
  host.write_word(REG_COMMIT, 32'd0);
  status = 32'h1;
  while (status[0] !== 1'b0) host.read_word(REG_COMMIT_STATUS, status);
endtask

task automatic first_reference_frame(output outbound_frame_t reference);
  int count;
  int index;
  realtime from;
  @(posedge dut.send);
  @(posedge dut.send);
  from = $realtime;
  @(dut.link_out.core.send_seen);
  @(posedge dut.link_tx_clock);
  send_lead = $realtime - from;
  #7us;
  count = frames_started(from, $realtime, index);
  if (host.check(count == 1 && outbound_frames[index].whole && outbound_frames[index].crc_ok,
                 "no whole outbound frame before the resets"))
    reference = outbound_frames[index];
endtask

task automatic first_clock_test();
  outbound_frame_t reference;
  wait_for_link();
  if (host.failures != 0) return;
  host.expect_words(REG_ID, '{ID_VALUE}, "ID");
  outbound_watch = 1'b1;
  load_comb(20000);
  first_reference_frame(reference);

  first_clock_receive("rgmii_rx");
  first_clock_receive("eth");
  eth_reset_behind_access();
  first_clock_link_tx(reference);
  first_clock_dac_slow();
  first_clock_link_rx();
  first_clock_syn();

  void'(host.check(outbound_stray == 0 && outbound_reset_wrong == 0,
                   $sformatf("outbound pins: %0d stray symbols between frames, %0d non-idle symbols in reset",
                             outbound_stray, outbound_reset_wrong)));
  summary = ", placements in the first clock:";
  foreach (first_clock_summary[i]) summary = {summary, " ", first_clock_summary[i]};
endtask

// The ctrl port alone, kept apart because the card misses it
task automatic first_clock_ctrl_test();
  wait_for_link();
  if (host.failures != 0) return;
  host.expect_words(REG_ID, '{ID_VALUE}, "ID");
  first_clock_ctrl();
  summary = ", placements in the first clock:";
  foreach (first_clock_summary[i]) summary = {summary, " ", first_clock_summary[i]};
endtask

// Link resets that cut traffic

// link_tx: a reset cuts a frame on the line at several depths. The frame
// must stop there, the pins must be idle in the reset, and the frames of the
// next sends must leave whole with the reference contents.
task automatic link_tx_cut(input outbound_frame_t reference);
  int depths[] = '{1, 40, 350, 690};
  foreach (depths[k]) begin
    realtime sent;
    realtime released;
    int count;
    int index;
    int before_count = outbound_frames.size();

    @(posedge dut.send);
    sent = $realtime;
    wait (outbound_in_frame && outbound_bits.size() >= depths[k] * 6);
    hold_reset("link_tx", 1);
    #(32 * 8ns);
    hold_reset("link_tx", 0);
    released = $realtime;
    count = frames_started(sent, released, index);
    $display("%t link_tx cut after %0d symbols: %0d frames recorded since the send", $realtime, depths[k], count);
    if (host.check(count == 1 && !outbound_frames[index].whole,
                   $sformatf("link_tx reset after %0d symbols did not cut the frame on the line", depths[k])))
      void'(host.check(outbound_frames[index].symbols >= depths[k] && outbound_frames[index].symbols < depths[k] + 4,
                       $sformatf("link_tx reset after %0d symbols cut the frame after %0d", depths[k],
                                 outbound_frames[index].symbols)));

    // the cut frame is not resumed, and the next three leave whole
    for (int next = 0; next < 3; next++) begin
      realtime from;
      @(posedge dut.send);
      from = $realtime;
      #7us;
      count = frames_started(from, $realtime, index);
      if (host.check(count == 1, $sformatf("link_tx: %0d frames for send %0d after the cut at %0d", count, next + 1,
                                           depths[k])))
        void'(host.check(outbound_frames[index].whole && outbound_frames[index].crc_ok
                         && same_frame(outbound_frames[index], reference),
                         $sformatf("link_tx: frame %0d after the cut at %0d symbols is not whole", next + 1,
                                   depths[k])));
    end
    count = frames_started(released, $realtime, index);
    void'(host.check(count == 3, $sformatf("link_tx: %0d frames after the cut at %0d symbols, expected 3", count,
                                           depths[k])));
  end
endtask

// link_rx: a reset with an inbound frame open at several depths. ctrl closes
// it as dropped, so no counter moves, and the next frame counts again.
task automatic link_rx_open_frame();
  int depths[] = '{10, 30, 180, 350};
  logic [31:0] earlier[3];
  logic [31:0] after[3];
  realtime start;

  demod.origin = 0;
  for (int i = 0; i < 2; i++) begin
    start = send_inbound($realtime + 1us);
    #(start + INBOUND_FRAME_TIME + 1us - $realtime);
  end
  read_link_counters(earlier);
  void'(host.check(earlier[2] >= 1, "link_rx: the second inbound frame was not counted"));

  foreach (depths[k]) begin
    bit opened;
    start = send_inbound($realtime + 1us);
    #(start + depths[k] * 8ns - $realtime);
    opened = dut.link_in.core.frame_open;
    hold_reset("link_rx", 1);
    #(32 * 8ns);
    hold_reset("link_rx", 0);
    #(start + INBOUND_FRAME_TIME + 1us - $realtime);
    read_link_counters(after);
    $display("%t link_rx reset %0d symbols into an inbound frame: LINK_FRAMES %0d to %0d", $realtime, depths[k],
             earlier[2], after[2]);
    if (depths[k] >= 30)
      void'(host.check(opened, $sformatf("link_rx: no frame was open %0d symbols in", depths[k])));
    void'(host.check(after[0] == earlier[0] && after[1] == earlier[1] && after[2] == earlier[2],
                     $sformatf("link_rx reset %0d symbols into a frame: counters %0d %0d %0d, before %0d %0d %0d",
                               depths[k], after[0], after[1], after[2], earlier[0], earlier[1], earlier[2])));
    start = send_inbound($realtime + 1us);
    #(start + INBOUND_FRAME_TIME + 1us - $realtime);
    read_link_counters(earlier);
    void'(host.check(earlier[2] == after[2] + 1, $sformatf("link_rx: the frame after the reset at %0d symbols was not counted",
                                                          depths[k])));
  end
endtask

task automatic link_cut_test();
  outbound_frame_t reference;
  wait_for_link();
  if (host.failures != 0) return;
  host.expect_words(REG_ID, '{ID_VALUE}, "ID");
  outbound_watch = 1'b1;
  load_comb(20000);
  first_reference_frame(reference);
  link_tx_cut(reference);
  link_rx_open_frame();
  void'(host.check(outbound_stray == 0 && outbound_reset_wrong == 0,
                   $sformatf("outbound pins: %0d stray symbols between frames, %0d non-idle symbols in reset",
                             outbound_stray, outbound_reset_wrong)));
  summary = $sformatf(", %0d outbound frames recorded", outbound_frames.size());
endtask

// ctrl reset during a register block

// RMS of the DAC words over a stretch, in the format the capture is set to
task automatic dac_rms(input realtime length, output real rms, output int words);
  real sum = 0.0;
  capture.stamps.delete();
  capture.i_words.delete();
  capture.q_words.delete();
  capture.stamped = 1'b1;
  #length;
  capture.stamped = 1'b0;
  words = capture.i_words.size();
  foreach (capture.i_words[i]) sum += real'(capture.i_words[i]) ** 2 + real'(capture.q_words[i]) ** 2;
  rms = words > 0 ? $sqrt(sum / words) : 0.0;
endtask

typedef struct {
  logic [31:0] address;
  logic [31:0] written;
  logic [31:0] reset_value;
} register_value_t;

task automatic ctrl_block_test();
  register_value_t registers[] = '{
    '{32'h0002, 32'h0000_0004, 32'h0},  // OUT_CONTROL, offset binary comb
    '{32'h0003, 32'd2048, 32'd4096},     // OUT_GAIN
    '{32'h0004, 32'h0123_0456, 32'h0},   // TEST_WORD
    '{32'h000B, 32'hCAFE_F00D, 32'h0},   // SCRATCH
    '{32'h0010, 32'h1234_5678, 32'h0},   // SINGLE_FREQ
    '{32'h0011, 32'd1000, 32'h0},        // SINGLE_AMP
    '{32'h0012, 32'h0010_0020, 32'h0},   // SINGLE_IQ
    '{32'h0021, 32'd100, 32'h0},         // SYNC_DELAY
    '{32'h0022, 32'd500, 32'd354},       // WINDOW_LENGTH
    '{32'h0041, 32'h0000_0305, 32'h0}    // SNAP_SELECT
  };
  string kinds[2] = '{"read", "write"};
  real reference_rms;
  real rms;
  int words;

  wait_for_link();
  if (host.failures != 0) return;
  host.expect_words(REG_ID, '{ID_VALUE}, "ID");
  load_comb(12000);
  capture.offset_binary = 1'b0;
  #12us;
  dac_rms(4us, reference_rms, words);
  void'(host.check(words > 500 && reference_rms > 500.0,
                   $sformatf("ctrl block: the comb gives RMS %0.1f over %0d words before the resets", reference_rms,
                             words)));

  foreach (kinds[k]) begin
    Request block;
    words_t data;
    words_t block_words;
    byte unsigned status;
    bit ok;
    logic [31:0] frame_count;
    logic [31:0] later_count;
    int nonzero = 0;

    // settings away from their reset values, seen at the pins
    foreach (registers[i]) host.write_word(registers[i].address, registers[i].written);
    host.write(tone_address(20), '{32'h0700_0000, 32'h1, 32'd5000, 32'd0, 32'd1});
    capture.offset_binary = 1'b1;
    #2us;
    dac_rms(4us, rms, words);
    void'(host.check(rms > 0.45 * reference_rms && rms < 0.55 * reference_rms,
                     $sformatf("ctrl block: RMS %0.1f at gain 2048 in offset binary, %0.1f at 4096", rms,
                               reference_rms)));
    host.read_word(REG_FRAME_COUNT, frame_count);

    // the reset comes in the middle of a 256-word block
    if (kinds[k] == "read") begin
      host.issue(OPCODE_READ, REG_TONE_BASE, 16'd256, block_words, block);
    end else begin
      for (int i = 0; i < 256; i++) block_words.push_back(32'h0100_0000 + 32'(i));
      host.issue(OPCODE_WRITE, REG_TONE_BASE, 16'd256, block_words, block);
    end
    wait (dut.control.engine.word_index >= 100);
    hold_reset("ctrl", 1);
    #(64 * CONTROL_PERIOD);
    hold_reset("ctrl", 0);
    host.complete(block, status, data, ok);
    void'(host.check(ok && status == STATUS_RESET && data.size() == 0,
                     $sformatf("ctrl block: a %s block cut by a ctrl reset gets status %0d with %0d words", kinds[k],
                               status, data.size())));

    // registers at their reset values, the shadow table at zero
    foreach (registers[i]) begin
      logic [31:0] value;
      host.read_word(registers[i].address, value);
      void'(host.check(value === registers[i].reset_value,
                       $sformatf("ctrl block: register %0h reads %08h after the ctrl reset, reset value %08h",
                                 registers[i].address, value, registers[i].reset_value)));
    end
    host.read(REG_COMMIT_STATUS, 2, data);
    void'(host.check(data.size() == 2 && data[0] == 0 && data[1] == 0,
                     "ctrl block: COMMIT_STATUS and COMMIT_FRAME are not cleared by the ctrl reset"));
    host.read(REG_LINK_CRC_ERRORS, 3, data);
    void'(host.check(data.size() == 3 && data[0] == 0 && data[1] == 0 && data[2] == 0,
                     "ctrl block: link counters are not cleared by the ctrl reset"));
    host.read(REG_TONE_BASE, 256, data);
    foreach (data[i]) if (data[i] != 0) nonzero++;
    void'(host.check(data.size() == 256 && nonzero == 0,
                     $sformatf("ctrl block: %0d shadow words of tones 0 to 31 are not zero after the ctrl reset",
                               nonzero)));
    host.read_word(REG_FRAME_COUNT, later_count);
    void'(host.check(later_count > frame_count, $sformatf("ctrl block: FRAME_COUNT %0d after the reset, %0d before",
                                                          later_count, frame_count)));

    // the output is back to the comb at reset gain and format
    capture.offset_binary = 1'b0;
    #2us;
    dac_rms(4us, rms, words);
    $display("%t ctrl block (%s): RMS %0.1f after the reset, %0.1f before the settings", $realtime, kinds[k], rms,
             reference_rms);
    void'(host.check(words > 500 && rms > 0.97 * reference_rms && rms < 1.03 * reference_rms,
                     $sformatf("ctrl block: RMS %0.1f at the pins after the ctrl reset, %0.1f at reset gain and format",
                               rms, reference_rms)));
  end
  summary = $sformatf(", reference RMS %0.1f", reference_rms);
endtask

// syn reset while a commit's landing superframe is read

// Time of the first DAC word that is not zero after a point, or -1
function automatic realtime first_loud_word(input realtime from);
  foreach (capture.stamps[i])
    if (capture.stamps[i] > from && (capture.i_words[i] != 0 || capture.q_words[i] != 0)) return capture.stamps[i];
  return -1;
endfunction

task automatic syn_landing_test();
  // Placements of the reset against the landing superframe of frame fb, in
  // frames from its start. The superframe holds P frames, so the last
  // placement comes after it has been read.
  real placements[] = '{-2.0, 0.5, P - 0.25, P + 1.0};
  string classes[2] = '{"undone", "kept"};
  int placed[2];
  logic [31:0] frame_count;

  fork
    watch_frame_origin();
  join_none
  wait (frame_origin >= 0);
  wait_for_link();
  if (host.failures != 0) return;
  host.expect_words(REG_ID, '{ID_VALUE}, "ID");
  capture.offset_binary = 1'b0;

  foreach (placements[k]) begin
    logic [31:0] status;
    logic [7:0] first;
    logic [7:0] expected;
    longint fb;
    realtime reset_rise;
    realtime restart;
    realtime loud;
    int runs;
    int undone;
    string name;

    // commit A, silent
    host.write(tone_address(0), '{32'h0300_0000 + 32'(k) * 32'h0004_0000, 32'd0, 32'd0, 32'd0, 32'd1});
    host.read_word(REG_COMMIT_STATUS, status);
    first = status[15:8];
    host.read_word(REG_FRAME_COUNT, frame_count);
    expected = first;
    timed_commit(int'(frame_count) + 30, expected);

    // commit B, loud, then the reset around its landing superframe
    host.write_word(tone_address(0, 2), 32'd20000);
    host.read_word(REG_FRAME_COUNT, frame_count);
    fb = longint'(frame_count) + 60;
    host.write_word(REG_COMMIT, 32'h8000_0000 | 32'(fb));
    capture.stamps.delete();
    capture.i_words.delete();
    capture.q_words.delete();
    capture.stamped = 1'b1;
    runs = origins.size();
    #(frame_start(fb) + placements[k] * FRAME_PERIOD - $realtime);
    hold_reset("syn", 1);
    reset_rise = $realtime;
    #(64 * CONTROL_PERIOD);
    hold_reset("syn", 0);
    wait (origins.size() > runs);
    restart = origins[origins.size() - 1];

    // A reset before the superframe has been read undoes the switch, so the
    // output stays silent until fb lands again in the new run.
    undone = reset_rise < frame_start_of_run(runs - 1, fb + P) ? 0 : 1;
    placed[undone]++;
    name = $sformatf("commit B with the syn reset %0.2f frames from its landing superframe (%s)", placements[k],
                     classes[undone]);
    expect_landing(name, first + 8'd2, 32'(fb), (fb + 100) * FRAME_PERIOD);
    if (undone == 0)
      void'(host.check($realtime > frame_start(fb), $sformatf("%s finished before frame %0d of the new run", name, fb)));
    if (undone == 0 && frame_start(fb) + 12us > $realtime) #(frame_start(fb) + 12us - $realtime);
    if (undone == 1 && restart + 20us > $realtime) #(restart + 20us - $realtime);
    capture.stamped = 1'b0;
    loud = first_loud_word(restart);
    $display("%t %s: first loud DAC word %0.2f us after the restart, frame %0d starts %0.2f us after it", $realtime,
             name, (loud - restart) / 1us, fb, (frame_start(fb) - restart) / 1us);
    if (undone == 0)
      void'(host.check(loud >= frame_start(fb) && loud < frame_start(fb) + 10us,
                       $sformatf("%s: first loud word %0.2f us after the restart, expected after frame %0d", name,
                                 (loud - restart) / 1us, fb)));
    else
      void'(host.check(loud > restart && loud < frame_start(fb) - 5us,
                       $sformatf("%s: first loud word %0.2f us after the restart, expected from the restart on",
                                 name, (loud - restart) / 1us)));
  end
  foreach (placed[i])
    void'(host.check(placed[i] > 0, $sformatf("no placement of the syn reset left the commit %s", classes[i])));
  summary = $sformatf(", %0d placements: %0d undone, %0d kept", placements.size(), placed[0], placed[1]);
endtask

function automatic realtime frame_start_of_run(input int run, input longint frame);
  return origins[run] + frame * FRAME_PERIOD;
endfunction

// Restarts after an osc reset and a syn reset, against one after a reference loss

typedef struct {
  realtime origin;
  realtime first_loud;
  int i_words[$];
  int q_words[$];
} restart_record_t;

localparam int RESTART_WORDS = 4000;

// Words from the first loud one after a restart, as the capture holds them
task automatic record_restart(input realtime origin, output restart_record_t record);
  record.origin = origin;
  record.first_loud = -1;
  foreach (capture.stamps[i]) begin
    if (capture.stamps[i] <= origin) continue;
    if (record.first_loud < 0 && (capture.i_words[i] != 0 || capture.q_words[i] != 0))
      record.first_loud = capture.stamps[i];
    if (record.first_loud >= 0 && record.i_words.size() < RESTART_WORDS) begin
      record.i_words.push_back(capture.i_words[i]);
      record.q_words.push_back(capture.q_words[i]);
    end
  end
endtask

function automatic void compare_restarts(input string name, input restart_record_t reference,
                                         input restart_record_t record);
  int wrong = 0;
  realtime shift = (record.first_loud - record.origin) - (reference.first_loud - reference.origin);
  if (!host.check(record.i_words.size() == RESTART_WORDS && reference.i_words.size() == RESTART_WORDS,
                  $sformatf("%s: %0d words after the restart, %0d after the reference loss", name,
                            record.i_words.size(), reference.i_words.size())))
    return;
  foreach (record.i_words[i])
    if (record.i_words[i] != reference.i_words[i] || record.q_words[i] != reference.q_words[i]) begin
      if (wrong < 4)
        $display("  %s: word %0d I %0d Q %0d, after the reference loss I %0d Q %0d", name, i, record.i_words[i],
                 record.q_words[i], reference.i_words[i], reference.q_words[i]);
      wrong++;
    end
  $display("%t %s: first loud word %0.3f us after frame 0 (%0.3f us after the reference loss), %0d of %0d words differ",
           $realtime, name, (record.first_loud - record.origin) / 1us, (reference.first_loud - reference.origin) / 1us,
           wrong, RESTART_WORDS);
  void'(host.check(wrong == 0, $sformatf("%s: %0d of %0d words differ from the restart after the reference loss",
                                         name, wrong, RESTART_WORDS)));
  void'(host.check(shift > -256ns && shift < 256ns,
                   $sformatf("%s: the comb comes back %0.3f us later than after the reference loss", name,
                             shift / 1us)));
endfunction

// Sync edge at a ctrl edge, and the delay from it to frame 0 of the restart
task automatic restart_at_sync(input int runs, output realtime origin, output int delay);
  realtime sent;
  @(posedge dut.ctrl_clk);
  #(CONTROL_PERIOD - sync_setup);
  sent = $realtime + sync_setup;
  fork
    sync_edge();
  join_none
  wait (origins.size() > runs);
  origin = origins[origins.size() - 1];
  delay = int'((origin - sent) / CONTROL_PERIOD);
endtask

task automatic osc_restart_test();
  restart_record_t reference;
  restart_record_t record;
  realtime origin;
  realtime held;
  int reference_delay;
  int delay;
  int runs;
  int loud = 0;
  logic [31:0] value;

  fork
    watch_frame_origin();
  join_none
  wait (frame_origin >= 0);
  wait_for_link();
  if (host.failures != 0) return;
  host.expect_words(REG_ID, '{ID_VALUE}, "ID");
  capture.offset_binary = 1'b0;
  load_comb(20000);
  host.write_word(REG_SCRATCH, 32'h0BAD_CAFE);
  #20us;

  // reference: a reference loss and a sync edge
  capture.stamped = 1'b1;
  runs = origins.size();
  reference_running = 1'b0;
  #8us;
  reference_running = 1'b1;
  #30us;
  restart_at_sync(runs, origin, reference_delay);
  #40us;
  record_restart(origin, reference);
  $display("%t reference loss: frame 0 %0d ctrl clocks after the sync edge", $realtime, reference_delay);
  void'(host.check(reference_delay == 2 + 64,
                   $sformatf("reference loss: frame 0 %0d ctrl clocks after the sync edge, expected 66", reference_delay)));

  // osc reset alone. ctrl runs on and the synthesis waits for a sync edge.
  capture.stamps.delete();
  capture.i_words.delete();
  capture.q_words.delete();
  runs = origins.size();
  hold_reset("osc", 1);
  held = $realtime;
  host.read_word(REG_SCRATCH, value);
  void'(host.check(value === 32'h0BAD_CAFE, $sformatf("SCRATCH reads %08h during the osc reset", value)));
  #2us;
  hold_reset("osc", 0);
  #30us;
  void'(host.check(origins.size() == runs && dut.syn_rst === 1'b1,
                   "the synthesis restarted after the osc reset without a sync edge"));
  foreach (capture.stamps[i])
    if (capture.stamps[i] > held + 1us && (capture.i_words[i] != 0 || capture.q_words[i] != 0)) loud++;
  void'(host.check(loud == 0, $sformatf("%0d DAC words are not mid-scale between the osc reset and the sync edge",
                                        loud)));
  restart_at_sync(runs, origin, delay);
  void'(host.check(delay == reference_delay,
                   $sformatf("osc reset: frame 0 %0d ctrl clocks after the sync edge, %0d after the reference loss",
                             delay, reference_delay)));
  #40us;
  record_restart(origin, record);
  compare_restarts("osc reset", reference, record);
  host.read_word(REG_SCRATCH, value);
  void'(host.check(value === 32'h0BAD_CAFE, $sformatf("SCRATCH reads %08h after the osc reset", value)));

  // syn reset alone restarts at once from the same table
  capture.stamps.delete();
  capture.i_words.delete();
  capture.q_words.delete();
  runs = origins.size();
  hold_reset("syn", 1);
  #(64 * CONTROL_PERIOD);
  hold_reset("syn", 0);
  wait (origins.size() > runs);
  origin = origins[origins.size() - 1];
  #40us;
  record_restart(origin, record);
  compare_restarts("syn reset", reference, record);
  capture.stamped = 1'b0;
  summary = $sformatf(", restart %0d ctrl clocks after the sync edge", reference_delay);
endtask
