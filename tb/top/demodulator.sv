// Demodulator card model on both directions of the link
`timescale 1ns / 1ps

module demodulator (
  output logic       rx_clk,
  output logic [2:0] rx_data,
  input  logic       tx_clk,
  input  logic [2:0] tx_data
);
  import demodulator_pkg::*;

  localparam realtime CTRL_PERIOD = 16ns;
  localparam int INBOUND_BITS = 32 + 32 + WORDS * 16 + 32;
  localparam int OUTBOUND_BITS = 32 + 32 + WORDS * 32 + 32;
  localparam int OUTBOUND_SYMBOLS = (OUTBOUND_BITS + SYMBOL_BITS - 1) / SYMBOL_BITS;
  localparam logic [5:0] BREAK_SYMBOL = 6'h3F;

  // model kinds of link_in.txt
  localparam int KIND_GOOD = 0;
  localparam int KIND_BAD_CRC = 1;
  localparam int KIND_MISALIGNED = 2;

  real ppm = 0.0;
  int half_clock;
  int truncate_bad;
  realtime rx_latency = 112ns;
  realtime tx_latency = 112ns;
  int time_tolerance = 3;

  initial begin
    void'($value$plusargs("link_ppm=%f", ppm));
    void'($value$plusargs("link_half_clock=%d", half_clock));
    void'($value$plusargs("link_truncate=%d", truncate_bad));
    void'($value$plusargs("link_rx_latency_ns=%f", rx_latency));
    void'($value$plusargs("link_tx_latency_ns=%f", tx_latency));
    void'($value$plusargs("link_time_tolerance=%d", time_tolerance));
  end

  // Start of frame 0 on the card, set by the testbench
  realtime origin = -1;
  bit origin_known;

  function automatic realtime card_time(input longint clocks);
    return origin + clocks * CTRL_PERIOD;
  endfunction

  int checks;
  int failures;

  function automatic bit check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20) $display("%t FAIL link: %s", $realtime, what);
    end
    return ok;
  endfunction

  // Link files of the model
  function automatic int open_link_file(input string path);
    int file = $fopen(path, "r");
    void'(check(file != 0, $sformatf("cannot open %s", path)));
    return file;
  endfunction

  // Signed decimal numbers of a line, in order
  function automatic void numbers(input string line, ref longint values[$]);
    longint value = 0;
    bit negative = 0;
    bit digits = 0;
    values.delete();
    for (int i = 0; i <= line.len(); i++) begin
      byte character = i < line.len() ? line[i] : " ";
      if (character >= "0" && character <= "9") begin
        value = value * 10 + (character - "0");
        digits = 1;
      end else begin
        if (digits) values.push_back(negative ? -value : value);
        value = 0;
        digits = 0;
        negative = character == "-";
      end
    end
  endfunction

  // link_in.txt: time kind accepted header crc words. link_out.txt: time header crc words.
  task automatic load_frames(input string path, input bit inbound, ref LinkFrame frames[$]);
    int file = open_link_file(path);
    int columns = inbound ? 5 : 3;
    int line_number = 0;
    string line;
    longint values[$];
    if (file == 0) return;
    while ($fgets(line, file)) begin
      LinkFrame frame;
      line_number++;
      if (line.len() == 0 || line[0] == "#") continue;
      numbers(line, values);
      if (!check(values.size() == columns + WORDS, $sformatf("%s:%0d holds %0d numbers", path, line_number,
                                                             values.size())))
        break;
      frame = new();
      frame.time_clocks = values[0];
      frame.kind = inbound ? int'(values[1]) : KIND_GOOD;
      frame.frame_header = 32'(values[columns - 2]);
      frame.crc = 32'(values[columns - 1]);
      for (int i = 0; i < WORDS; i++) frame.words.push_back(32'(values[columns + i]));
      frames.push_back(frame);
    end
    $fclose(file);
  endtask

  // Inbound transmitter

  class Pending;
    realtime start;
    symbols_t symbols;
  endclass

  Pending pending[$];
  symbols_t current;
  bit clock_running = 1'b1;
  realtime edge_time;
  int frames_sent;
  int frames_cut;
  int frames_late;

  // Schedules a frame so that its last symbol leaves rx_latency ahead of the
  // control clock at which the model completes its CRC.
  function automatic void send(input LinkFrame frame, input int index);
    Pending item = new();
    link_words_t words = frame.words;
    realtime period = 8ns / (1.0 + ppm * 1.0e-6);
    int keep;
    item.symbols = frame_symbols(frame.frame_header, words, 16, frame.crc);
    item.start = card_time(frame.time_clocks) - rx_latency - item.symbols.size() * period;

    // A cut frame starts on time and stops somewhere after its header.
    if (frame.kind == KIND_BAD_CRC && truncate_bad) begin
      keep = item.symbols.size() / 2 + index % 64;
      while (item.symbols.size() > keep) void'(item.symbols.pop_back());
    end
    if (frame.kind == KIND_MISALIGNED) begin
      item.symbols.push_front(BREAK_SYMBOL);
      item.start -= period;
    end
    pending.push_back(item);
  endfunction

  function automatic logic [5:0] next_symbol();
    Pending item;
    if (current.size() == 0 && pending.size() > 0 && pending[0].start <= $realtime + 1ps) begin
      item = pending.pop_front();
      if ($realtime - item.start > 8ns) begin
        frames_late++;
        void'(check(0, $sformatf("inbound frame started %0t late", $realtime - item.start)));
      end
      current = item.symbols;
      frames_sent++;
    end
    if (current.size() > 0) return current.pop_front();
    return IDLE;
  endfunction

  // The clock stops where it is and the frame on the line is lost.
  function automatic void stop_clock();
    clock_running = 1'b0;
    if (current.size() > 0) frames_cut++;
    current.delete();
  endfunction

  // Frames that fell due while the clock was stopped are never sent.
  function automatic void start_clock();
    clock_running = 1'b1;
    while (pending.size() > 0 && pending[0].start < $realtime) begin
      void'(pending.pop_front());
      frames_cut++;
    end
  endfunction

  // Data changes every half period and the forwarded clock sits a quarter
  // period later, in the middle of the eye. The half-clock option moves the
  // clock by one more half period, so the card's rising edge takes the
  // second half of each symbol.
  initial begin
    realtime period;
    realtime half;
    logic [5:0] symbol;
    rx_clk = 1'b0;
    rx_data = 3'b000;
    #1ns;
    period = 8ns / (1.0 + ppm * 1.0e-6);
    half = period / 2;
    edge_time = $realtime;
    forever begin
      if (!clock_running) begin
        wait (clock_running);
        edge_time = $realtime;
      end
      symbol = next_symbol();
      rx_data = {symbol[5], symbol[3], symbol[1]};
      #(edge_time + half / 2 - $realtime);
      rx_clk = half_clock == 0;
      #(edge_time + half - $realtime);
      rx_data = {symbol[4], symbol[2], symbol[0]};
      #(edge_time + 3 * half / 2 - $realtime);
      rx_clk = half_clock != 0;
      edge_time += period;
      #(edge_time - $realtime);
    end
  end

  // Outbound receiver

  LinkFrame expected[$];
  bit receiving;
  bit hunting = 1'b1;
  bit in_frame;
  bits_t frame_bits;
  realtime frame_start;
  logic [2:0] rising_data;
  int frames_received;
  int frames_matched;
  int frames_unlisted;
  int worst_deviation;

  // Frames that leave before this model time may be unlisted ones that the
  // model does not have, sent before the testbench's first settings arrived.
  // Frames after the model's last clock are not compared.
  longint unlisted_until = -1;
  longint compare_until = longint'(1) << 40;

  // The PLL drifts while the reference is lost, so frames that fall due
  // between a loss and the restart may leave up to this many clocks late.
  longint outage_start[$];
  longint outage_end[$];
  int outage_tolerance = 256;

  // No frame may start while the card's transmitter is held in reset
  bit transmitter_reset;

  // A reset of the card's transmitter may cut a frame and send anything,
  // so the receiver hunts for idle again.
  function automatic void resynchronize();
    hunting = 1'b1;
    in_frame = 1'b0;
    frame_bits.delete();
  endfunction

  always @(posedge tx_clk) rising_data = tx_data;

  always @(negedge tx_clk) begin
    if (receiving)
      take_symbol({rising_data[2], tx_data[2], rising_data[1], tx_data[1], rising_data[0], tx_data[0]});
  end

  function automatic void take_symbol(input logic [5:0] symbol);
    if (hunting) begin
      if (symbol === IDLE) hunting = 1'b0;
    end else if (!in_frame) begin
      if (symbol === MARKER_START) begin
        void'(check(!transmitter_reset, "outbound frame starts while link_tx is in reset"));
        in_frame = 1'b1;
        frame_start = $realtime;
        frame_bits.delete();
        for (int i = 5; i >= 0; i--) frame_bits.push_back(symbol[i]);
      end else if (symbol !== IDLE) begin
        void'(check(0, $sformatf("outbound symbol %02h between frames", symbol)));
      end
    end else begin
      for (int i = 5; i >= 0; i--) frame_bits.push_back(symbol[i]);
      if (frame_bits.size() == OUTBOUND_SYMBOLS * SYMBOL_BITS) begin
        in_frame = 1'b0;
        finish_frame();
      end
    end
  endfunction

  function automatic logic [31:0] field(input int first);
    logic [31:0] value;
    for (int i = 0; i < 32; i++) value[31-i] = frame_bits[first+i];
    return value;
  endfunction

  function automatic bit idle_frame(input LinkFrame frame);
    if (frame.frame_header !== link_header(0, TYPE_FREQUENCIES)) return 0;
    foreach (frame.words[i]) if (frame.words[i] !== 32'd0) return 0;
    return 1;
  endfunction

  function automatic void finish_frame();
    LinkFrame frame = new();
    logic [31:0] marker = field(0);
    logic [31:0] computed;
    longint stamp;
    int tolerance;
    int deviation;
    int wrong = 0;
    frames_received++;
    if (!check(marker === MARKER, $sformatf("outbound marker %08h", marker))) begin
      resynchronize();
      return;
    end
    frame.frame_header = field(32);
    for (int i = 0; i < WORDS; i++) frame.words.push_back(field(64 + 32 * i));
    frame.crc = field(64 + 32 * WORDS);
    computed = link_crc32(frame_bits, 32, 32 + 32 * WORDS);
    void'(check(frame.crc === computed, $sformatf("outbound frame %0d carries CRC %08h, its contents give %08h",
                                                   frames_received, frame.crc, computed)));
    for (int i = OUTBOUND_BITS; i < frame_bits.size(); i++)
      void'(check(frame_bits[i] == IDLE[frame_bits.size() - 1 - i], "outbound fill bits after the CRC"));

    if (!origin_known) begin
      void'(check(idle_frame(frame), "outbound frame with contents before frame 0 was found"));
      frames_unlisted++;
      return;
    end
    stamp = longint'((frame_start - origin - tx_latency) / CTRL_PERIOD);
    if (stamp > compare_until) return;
    tolerance = time_tolerance;
    foreach (outage_start[i])
      if (stamp >= outage_start[i] && stamp < outage_end[i] + outage_tolerance) tolerance = outage_tolerance;

    while (expected.size() > 0 && expected[0].time_clocks < stamp - tolerance) begin
      void'(check(0, $sformatf("outbound frame of clock %0d never left", expected[0].time_clocks)));
      void'(expected.pop_front());
    end
    if (expected.size() == 0 || expected[0].time_clocks > stamp + tolerance) begin
      if (stamp < unlisted_until && idle_frame(frame)) begin
        frames_unlisted++;
      end else begin
        void'(check(0, $sformatf("outbound frame at clock %0d (header %08h) is not in the model's list",
                                 stamp, frame.frame_header)));
      end
      return;
    end

    begin
      LinkFrame model = expected.pop_front();
      deviation = int'(stamp - model.time_clocks);
      if (deviation < 0) deviation = -deviation;
      if (deviation > worst_deviation && tolerance == time_tolerance) worst_deviation = deviation;
      void'(check(frame.frame_header === model.frame_header,
                  $sformatf("outbound frame of clock %0d: header %08h, model %08h", model.time_clocks,
                            frame.frame_header, model.frame_header)));
      void'(check(frame.crc === model.crc, $sformatf("outbound frame of clock %0d: CRC %08h, model %08h",
                                                     model.time_clocks, frame.crc, model.crc)));
      foreach (model.words[i])
        if (frame.words[i] !== model.words[i]) begin
          if (wrong < 4)
            $display("%t       outbound frame of clock %0d, tone %0d: card %08h, model %08h", $realtime,
                     model.time_clocks, i, frame.words[i], model.words[i]);
          wrong++;
        end
      void'(check(wrong == 0, $sformatf("outbound frame of clock %0d: %0d of %0d frequencies differ",
                                        model.time_clocks, wrong, WORDS)));
      frames_matched++;
    end
  endfunction

  // Expected frames up to this model time must all have arrived.
  function automatic void check_all_received(input longint until_clocks);
    int missing = 0;
    foreach (expected[i]) if (expected[i].time_clocks + time_tolerance < until_clocks) missing++;
    void'(check(missing == 0, $sformatf("%0d outbound frames of the model never left the card", missing)));
  endfunction

  function automatic string summary();
    return $sformatf("link: %0d inbound frames sent (%0d cut, %0d late), %0d outbound received, %0d matched, %0d unlisted, worst time deviation %0d clocks",
                     frames_sent, frames_cut, frames_late, frames_received, frames_matched, frames_unlisted,
                     worst_deviation);
  endfunction

endmodule
