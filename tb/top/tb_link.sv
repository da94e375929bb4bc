// Demodulator model on its own, looped through model-made line files
`timescale 1ns / 1ps

module tb_link;
  import demodulator_pkg::*;

  logic rx_clk;
  logic [2:0] rx_data;
  logic tx_clk = 1'b0;
  logic [2:0] tx_data = 3'b000;

  demodulator demod (.rx_clk, .rx_data, .tx_clk, .tx_data);

  localparam realtime ORIGIN = 2us;
  localparam realtime CTRL_PERIOD = 16ns;

  int checks;
  int failures;

  function automatic bit check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("%t FAIL %s", $realtime, what);
    end
    return ok;
  endfunction

  // Inbound pins, recorded the way an IDDRX1F takes them, rising edge first
  int record_file;
  logic [2:0] rising_data;

  always @(posedge rx_clk) rising_data = rx_data;

  always @(negedge rx_clk)
    if (record_file != 0)
      $fdisplay(record_file, "%0d %02h", longint'($realtime / 1ps),
                {rising_data[2], rx_data[2], rising_data[1], rx_data[1], rising_data[0], rx_data[0]});

  // Outbound player. The card's transmitter runs on the board reference,
  // and its forwarded clock follows the data by a quarter period.
  class Played;
    longint start_clocks;
    symbols_t symbols;
  endclass

  Played played[$];
  logic [5:0] line_symbol = IDLE;
  logic tx_clock = 1'b0;

  always #4ns tx_clock = ~tx_clock;
  always @(tx_clock) tx_clk <= #2ns tx_clock;

  initial begin
    symbols_t current;
    Played item;
    @(posedge tx_clock);
    forever begin
      if (current.size() == 0 && played.size() > 0
          && $realtime >= ORIGIN + played[0].start_clocks * CTRL_PERIOD + demod.tx_latency) begin
        item = played.pop_front();
        current = item.symbols;
      end
      line_symbol = current.size() > 0 ? current.pop_front() : IDLE;
      tx_data = {line_symbol[5], line_symbol[3], line_symbol[1]};
      @(negedge tx_clock);
      tx_data = {line_symbol[4], line_symbol[2], line_symbol[0]};
      @(posedge tx_clock);
    end
  end

  task automatic load_played(input string path);
    int file = $fopen(path, "r");
    string line;
    longint values[$];
    if (!check(file != 0, $sformatf("cannot open %s", path))) return;
    while ($fgets(line, file)) begin
      Played item;
      if (line.len() == 0 || line[0] == "#") continue;
      demod.numbers(line, values);
      if (!check(values.size() > 1, $sformatf("%s: line '%s'", path, line))) break;
      item = new();
      item.start_clocks = values[0];
      for (int i = 1; i < values.size(); i++) item.symbols.push_back(6'(values[i]));
      played.push_back(item);
    end
    $fclose(file);
  endtask

  // Link clock stops and starts from the model's events
  task automatic drive_link_clock(input string path);
    int file = $fopen(path, "r");
    string line;
    if (!check(file != 0, $sformatf("cannot open %s", path))) return;
    while ($fgets(line, file)) begin
      longint stamp;
      string name;
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %s", stamp, name) != 2) continue;
      if (name != "linkloss" && name != "linkup") continue;
      fork
        automatic longint at = stamp;
        automatic string kind = name;
        begin
          #(ORIGIN + at * CTRL_PERIOD - $realtime);
          if (kind == "linkloss") demod.stop_clock();
          else demod.start_clock();
        end
      join_none
    end
    $fclose(file);
  endtask

  initial begin
    string inbound_path;
    string outbound_path;
    string played_path;
    string events_path;
    string record_path;
    LinkFrame inbound[$];
    longint end_clocks = 0;
    #10ns;
    check_crc_value();

    void'(check($value$plusargs("link_in=%s", inbound_path), "no +link_in"));
    void'(check($value$plusargs("link_out=%s", outbound_path), "no +link_out"));
    void'(check($value$plusargs("played=%s", played_path), "no +played"));
    void'(check($value$plusargs("events=%s", events_path), "no +events"));
    void'(check($value$plusargs("record=%s", record_path), "no +record"));
    void'($value$plusargs("end_clocks=%d", end_clocks));
    if (failures == 0) begin
      record_file = $fopen(record_path, "w");
      void'(check(record_file != 0, $sformatf("cannot write %s", record_path)));
      $fdisplay(record_file, "# origin_ps %0d rx_latency_ps %0d", longint'(ORIGIN / 1ps),
                longint'(demod.rx_latency / 1ps));
      demod.load_frames(inbound_path, 1, inbound);
      demod.load_frames(outbound_path, 0, demod.expected);
      load_played(played_path);
      drive_link_clock(events_path);
    end

    if (failures == 0 && demod.failures == 0) begin
      demod.origin = ORIGIN;
      demod.origin_known = 1;
      demod.receiving = 1;
      foreach (inbound[i]) demod.send(inbound[i], i);
      #(ORIGIN + end_clocks * CTRL_PERIOD + 20us - $realtime);
      demod.check_all_received(end_clocks);
    end
    if (record_file != 0) $fclose(record_file);

    $display("%s", demod.summary());
    if (failures + demod.failures == 0 && demod.checks > 0)
      $display("PASS tb-link: %0d checks passed, 0 failed", checks + demod.checks);
    else
      $display("FAIL tb-link: %0d checks, %0d failed", checks + demod.checks, failures + demod.failures);
    $finish;
  end

  // CRC-32/BZIP2 check value, which is the link's CRC
  function automatic void check_crc_value();
    bits_t stream;
    for (int i = 0; i < 9; i++) put_bits(stream, 32'h31 + i, 8);
    void'(check(link_crc32(stream, 0, stream.size()) == 32'hFC891918,
                $sformatf("link CRC check value %08h", link_crc32(stream, 0, stream.size()))));
  endfunction

endmodule
