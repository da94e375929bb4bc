// Status-stream driver and line decoder for the link transmitter; link_cases.py gives the verdict
`timescale 1ns / 1ps

module link_transmit_tb #(
  parameter int P = 2
);

  localparam int TONES = 128;
  localparam logic [5:0] IDLE = 6'h15;
  localparam int FRAME_BITS = 32 + 32 + TONES * 32 + 32;
  localparam int FRAME_SYMBOLS = (FRAME_BITS + 5) / 6;
  localparam int RESET_CLOCKS = 20;
  localparam realtime TIME_LIMIT = 1_000_000.0;

  // Clocks and resets
  logic syn_clk = 1'b0, ctrl_clk = 1'b0, link_tx_clock = 1'b0, link_tx_clock_shifted = 1'b0;
  logic syn_rst = 1'b1, ctrl_rst = 1'b1, link_tx_rst = 1'b1;

  initial forever #(2.0 * P) syn_clk = ~syn_clk;
  initial begin
    #1.3;
    forever #8 ctrl_clk = ~ctrl_clk;
  end
  initial begin
    #0.7;
    forever #4 link_tx_clock = ~link_tx_clock;
  end
  initial begin
    #2.7;
    forever #4 link_tx_clock_shifted = ~link_tx_clock_shifted;
  end

  // Device under test
  logic               status_valid = 1'b0;
  logic [6:0]         status_tone = '0;
  logic [31:0]        status_frame = '0;
  logic [P-1:0]       status_landed = '0;
  logic [P-1:0][31:0] status_freq = '0;
  logic               send = 1'b0;
  logic               link_tx_clk;
  logic [2:0]         link_tx_data;

  link_transmit #(.P(P)) dut (.*);

  int log_file;
  int sends = 0;
  longint ctrl_clock = 0, send_clock = 0;
  always @(posedge ctrl_clk) ctrl_clock++;

  function automatic logic [31:0] frequency(input logic [31:0] frame, input int tone);
    logic [31:0] value;
    value = frame * 32'h9E3779B1 + tone * 32'h85EBCA77 + (tone << 24);
    return value ^ (frame << 16);
  endfunction

  // Status stream. A landing asked for by the ctrl side goes into the next superframe on the given engines, and
  // complete_frame follows the latest landing whose superframe has been sent whole.
  logic [P-1:0] landing_request = '0;
  bit landing_pending = 1'b0;
  int start_frame = 0;
  int landing_superframe_frame = -1;
  bit landing_in_progress = 1'b0;
  int complete_frame = -1;

  initial begin : stream
    logic [31:0] frame;
    logic [P-1:0] landed;
    forever begin
      wait (!syn_rst);
      @(posedge syn_clk);
      #0.5;
      frame = start_frame;
      while (!syn_rst) begin
        landed = '0;
        if (frame == 0) landed[0] = 1'b1;
        if (landing_pending) begin
          landed |= landing_request;
          landing_pending = 1'b0;
        end
        landing_in_progress = landed != '0;
        if (landed != '0)
          for (int e = 0; e < P; e++)
            if (landed[e]) landing_superframe_frame = frame + e;
        for (int tone = 0; tone < TONES && !syn_rst; tone++) begin
          status_valid = 1'b1;
          status_tone = tone[6:0];
          status_frame = frame;
          status_landed = landed;
          for (int e = 0; e < P; e++) status_freq[e] = frequency(frame + e, tone);
          @(posedge syn_clk);
          #0.5;
        end
        status_valid = 1'b0;
        if (!syn_rst && landed != '0) complete_frame = landing_superframe_frame;
        landing_in_progress = 1'b0;
        frame += P;
      end
      status_valid = 1'b0;
      landing_in_progress = 1'b0;
    end
  end

  // Line decoder. The forwarded clock's rising edge carries bits 5, 3 and 1 of a symbol.
  logic [2:0] rising_bits;
  int symbols_idle = 0;
  bit in_frame = 1'b0, line_ready = 1'b0;
  string frame_text;
  int frame_length = 0;
  int frames_captured = 0;
  int line_errors = 0;
  longint first_symbol_clock = -1;

  always @(posedge link_tx_clk) rising_bits = link_tx_data;

  always @(negedge link_tx_clk) begin : decode
    logic [5:0] symbol;
    symbol = {rising_bits[2], link_tx_data[2], rising_bits[1], link_tx_data[1], rising_bits[0], link_tx_data[0]};
    if (link_tx_rst) begin
      if (in_frame) begin
        $fdisplay(log_file, "cut %0d after %0d bits", frames_captured, frame_length);
        frames_captured++;
      end
      in_frame = 1'b0;
      line_ready = 1'b0;
      symbols_idle = 0;
    end else if ((^symbol) === 1'bx) begin
      if (line_ready && line_errors < 10) $fdisplay(log_file, "error unknown line symbol %b", symbol);
      if (line_ready) line_errors++;
    end else if (!line_ready) begin
      symbols_idle = symbol == IDLE ? symbols_idle + 1 : 0;
      line_ready = symbols_idle >= 4;
    end else if (!in_frame) begin
      if (symbol != IDLE) begin
        in_frame = 1'b1;
        frame_text = "";
        frame_length = 0;
        first_symbol_clock = ctrl_clock;
      end
    end
    if (in_frame && !link_tx_rst) begin
      for (int k = 5; k >= 0; k--) begin
        if (frame_length < FRAME_BITS) frame_text = {frame_text, symbol[k] ? "1" : "0"};
        else if (symbol[k] !== IDLE[k]) begin
          if (line_errors < 10) $fdisplay(log_file, "error frame %0d padding bit %0d is %b", frames_captured, k,
                                          symbol[k]);
          line_errors++;
        end
        frame_length++;
      end
      if (frame_length >= 6 * FRAME_SYMBOLS) begin
        $fdisplay(log_file, "frame %0d %s", frames_captured, frame_text);
        $fdisplay(log_file, "latency %0d %0d", frames_captured, first_symbol_clock - send_clock);
        frames_captured++;
        in_frame = 1'b0;
      end
    end
  end

  // Ctrl side

  task automatic ctrl_tick();
    @(posedge ctrl_clk);
    #1;
  endtask

  task automatic pulse_send(input int expected);
    send = 1'b1;
    send_clock = ctrl_clock;
    ctrl_tick();
    send = 1'b0;
    $fdisplay(log_file, "send %0d %0d", sends, expected);
    sends++;
  endtask

  task automatic wait_line();
    int clock;
    for (clock = 0; clock < 2000 && frames_captured < sends; clock++) ctrl_tick();
    if (frames_captured < sends) begin
      $fdisplay(log_file, "error send %0d gave no frame in 2000 control clocks", sends - 1);
      frames_captured = sends;
    end
    repeat (20) ctrl_tick();
  endtask

  task automatic request_landing(input logic [P-1:0] engines);
    landing_request = engines;
    landing_pending = 1'b1;
    wait (landing_in_progress);
  endtask

  // A send after the landing superframe has been sent whole and had time to cross takes that landing
  task automatic send_after(input logic [P-1:0] engines);
    request_landing(engines);
    wait (!landing_in_progress);
    repeat (100) ctrl_tick();
    pulse_send(complete_frame);
    wait_line();
  endtask

  // A send while the landing superframe is still streaming takes the landing before it
  task automatic send_during(input logic [P-1:0] engines);
    int previous;
    previous = complete_frame;
    request_landing(engines);
    repeat (10) ctrl_tick();
    if (!landing_in_progress) $fdisplay(log_file, "error landing superframe ended before the send");
    pulse_send(previous);
    wait_line();
  endtask

  task automatic release_all();
    syn_rst = 1'b1;
    ctrl_rst = 1'b1;
    link_tx_rst = 1'b1;
    repeat (RESET_CLOCKS) ctrl_tick();
    syn_rst = 1'b0;
    ctrl_rst = 1'b0;
    link_tx_rst = 1'b0;
  endtask

  initial begin
    string log_path;
    logic [P-1:0] top_engine, all_engines;
    if (!$value$plusargs("log=%s", log_path)) begin
      $display("error: give +log=FILE");
      $fatal(1);
    end
    log_file = $fopen(log_path, "w");
    top_engine = '0;
    top_engine[P-1] = 1'b1;
    all_engines = '1;

    // Frame numbers past 16 bits, landings on every engine
    start_frame = 65520;
    release_all();
    repeat (200) ctrl_tick();
    for (int e = 0; e < P; e++) send_after(1 << e);
    send_after(all_engines);
    send_during(1);
    send_during(top_engine);
    pulse_send(complete_frame);
    wait_line();
    send_after(top_engine);

    // Synthesis reset in a landing superframe: the stream restarts at frame 0, which counts as a landing
    request_landing(top_engine);
    repeat (20) ctrl_tick();
    syn_rst = 1'b1;
    complete_frame = -1;
    repeat (RESET_CLOCKS) ctrl_tick();
    start_frame = 0;
    syn_rst = 1'b0;
    wait (complete_frame == 0);
    repeat (100) ctrl_tick();
    pulse_send(0);
    wait_line();
    send_after(1);

    // Transmit reset in mid-frame, then a send in the first clock after a ctrl reset
    request_landing(all_engines);
    wait (!landing_in_progress);
    repeat (100) ctrl_tick();
    pulse_send(-1);
    repeat (150) ctrl_tick();
    link_tx_rst = 1'b1;
    repeat (RESET_CLOCKS) ctrl_tick();
    link_tx_rst = 1'b0;
    wait_line();
    pulse_send(complete_frame);
    wait_line();
    ctrl_rst = 1'b1;
    repeat (RESET_CLOCKS) ctrl_tick();
    ctrl_rst = 1'b0;
    pulse_send(complete_frame);
    wait_line();
    send_during(all_engines);

    $fdisplay(log_file, "done %0d sends, %0d frames, %0d line errors", sends, frames_captured, line_errors);
    $fclose(log_file);
    $finish;
  end

  initial begin
    #(TIME_LIMIT);
    $fdisplay(log_file, "error time-out");
    $fclose(log_file);
    $fatal(1);
  end

endmodule
