// Line driver and event recorder for the link receiver; link_cases.py gives the verdict
`timescale 1ns / 1ps

module link_receive_tb;

  localparam logic [5:0] IDLE = 6'h15;
  localparam realtime NOMINAL_SLOT = 4.0;
  localparam real DRIFT_PPM = 300.0;
  localparam real DRIFT_STEP_PPM = 0.37;
  localparam int RESET_CLOCKS = 20;
  localparam realtime TIME_LIMIT = 2_000_000.0;

  // Clocks and resets
  logic ctrl_clk = 1'b0, ctrl_rst = 1'b1;
  logic link_rx_clk = 1'b0, link_rx_rst = 1'b1;
  logic [2:0] link_rx_data = '0;

  initial begin
    #3.1;
    forever #8 ctrl_clk = ~ctrl_clk;
  end

  // Device under test
  logic        rx_valid;
  logic [1:0]  rx_kind;
  logic [6:0]  rx_index;
  logic [15:0] rx_value;
  logic        link_aligned, link_up;
  logic [31:0] crc_errors, align_lost, frames_good;
  logic        clear_crc_errors = 1'b0, clear_align_lost = 1'b0;
  logic        sync_enabled = 1'b0, sync_tick = 1'b0;

  link_receive dut (.*);

  // Log
  int log_file;
  longint ctrl_clock = 0;
  int unknowns = 0;

  always @(posedge ctrl_clk) begin
    ctrl_clock++;
    if (!ctrl_rst) begin
      if ((^{rx_valid, link_aligned, link_up, crc_errors, align_lost, frames_good}) === 1'bx ||
          (rx_valid === 1'b1 && (^{rx_kind, rx_index, rx_value}) === 1'bx)) begin
        if (unknowns < 10)
          $fdisplay(log_file, "error unknown at clock %0d: valid %b kind %b index %h value %h aligned %b up %b",
                    ctrl_clock, rx_valid, rx_kind, rx_index, rx_value, link_aligned, link_up);
        unknowns++;
      end else if (rx_valid) begin
        $fdisplay(log_file, "event %0d %0d %0d %0d", ctrl_clock, rx_kind, rx_index, rx_value);
      end
    end
  end

  // Line driver. Each symbol takes two slots, the data changes at the start of a slot and the forwarded clock
  // toggles in its middle, so the edge sits in the centre of the eye. The slot length wanders by up to 300 ppm.
  bit line_bits[$];
  int queued = 0;
  bit stop_request = 1'b0, stopped = 1'b0, insert_slot = 1'b0;
  realtime slot = NOMINAL_SLOT;
  real drift = 120.0, drift_step = DRIFT_STEP_PPM;

  task automatic drive_slot(input logic [2:0] lanes);
    link_rx_data = lanes;
    #(slot / 2.0);
    link_rx_clk = ~link_rx_clk;
    #(slot / 2.0);
    drift += drift_step;
    if (drift > DRIFT_PPM || drift < -DRIFT_PPM) drift_step = -drift_step;
    slot = NOMINAL_SLOT * (1.0 + drift * 1.0e-6);
  endtask

  initial begin : line
    logic [5:0] symbol;
    forever begin
      if (stop_request && queued == 0) begin
        stopped = 1'b1;
        wait (!stop_request);
        stopped = 1'b0;
      end
      symbol = IDLE;
      if (queued >= 6) begin
        for (int k = 5; k >= 0; k--) symbol[k] = line_bits.pop_front();
        queued -= 6;
      end else if (queued != 0) begin
        $fdisplay(log_file, "error script leaves %0d bits of a symbol", queued);
      end
      if (insert_slot) begin
        drive_slot(3'b111);
        insert_slot = 1'b0;
      end
      drive_slot({symbol[5], symbol[3], symbol[1]});
      drive_slot({symbol[4], symbol[2], symbol[0]});
    end
  end

  task automatic ctrl_tick();
    @(posedge ctrl_clk);
    #1;
  endtask

  task automatic probe(input string name);
    $fdisplay(log_file, "probe %s %0d aligned=%0d up=%0d crc_errors=%0d align_lost=%0d frames_good=%0d", name,
              ctrl_clock, link_aligned, link_up, crc_errors, align_lost, frames_good);
  endtask

  // Script
  initial begin
    string script_path, log_path, line, command, argument, option;
    int fd, count, number;
    bit offset;

    if (!$value$plusargs("script=%s", script_path) || !$value$plusargs("log=%s", log_path)) begin
      $display("error: give +script=FILE +log=FILE");
      $fatal(1);
    end
    log_file = $fopen(log_path, "w");
    fd = $fopen(script_path, "r");
    if (fd == 0 || log_file == 0) begin
      $display("error: cannot open %s or %s", script_path, log_path);
      $fatal(1);
    end
    void'($fgets(line, fd));
    offset = 1'b0;

    while ($fgets(line, fd)) begin
      argument = "";
      option = "";
      count = $sscanf(line, "%s %s %s", command, argument, option);
      number = argument.atoi();
      if (command == "bits")
        for (int k = 0; k < argument.len(); k++) begin
          line_bits.push_back(argument[k] == "1");
          queued++;
        end
      else if (command == "wait_ctrl")
        repeat (number) ctrl_tick();
      else if (command == "drain")
        wait (queued == 0);
      else if (command == "wait_ns")
        #(number * 1.0);
      else if (command == "stop") begin
        stop_request = 1'b1;
        wait (stopped);
      end
      else if (command == "start") begin
        stop_request = 1'b0;
        wait (!stopped);
      end
      else if (command == "offset" && number[0] != offset) begin
        offset = number[0];
        insert_slot = 1'b1;
      end
      else if (command == "offset")
        ;
      else if (command == "probe")
        probe(argument);
      else if (command == "clear") begin
        clear_crc_errors = argument == "crc";
        clear_align_lost = argument == "align";
        ctrl_tick();
        clear_crc_errors = 1'b0;
        clear_align_lost = 1'b0;
      end
      else if (command == "reset") begin
        ctrl_rst = 1'b1;
        link_rx_rst = 1'b1;
        repeat (RESET_CLOCKS) ctrl_tick();
        @(posedge link_rx_clk);
        #0.5 link_rx_rst = 1'b0;
        ctrl_rst = 1'b0;
      end
      else if (command == "rxreset") begin
        link_rx_rst = 1'b1;
        repeat (number) @(posedge link_rx_clk);
        #0.5 link_rx_rst = 1'b0;
      end
      else if (command == "ctrlreset") begin
        ctrl_rst = 1'b1;
        $fdisplay(log_file, "ctrlreset %0d", ctrl_clock);
        repeat (number) ctrl_tick();
        ctrl_rst = 1'b0;
        if (option == "crc") begin
          clear_crc_errors = 1'b1;
          ctrl_tick();
          clear_crc_errors = 1'b0;
        end
      end
      else if (command == "sync")
        sync_enabled = number[0];
      else if (command == "tick") begin
        sync_tick = 1'b1;
        ctrl_tick();
        sync_tick = 1'b0;
      end
      else if (command == "end") begin
        wait (queued == 0);
        repeat (100) ctrl_tick();
        $fdisplay(log_file, "done at clock %0d, %0d unknowns", ctrl_clock, unknowns);
        $fclose(log_file);
        $finish;
        break;
      end
      else begin
        $fdisplay(log_file, "error unknown command '%s'", command);
        $fclose(log_file);
        $fatal(1);
      end
    end
    if (command != "end") begin
      $fdisplay(log_file, "error script has no end");
      $fclose(log_file);
      $fatal(1);
    end
  end

  initial begin
    #(TIME_LIMIT);
    $fdisplay(log_file, "error time-out at clock %0d", ctrl_clock);
    $fclose(log_file);
    $fatal(1);
  end

endmodule
