// Stream driver and read-out for the snapshot unit; snapshot_cases.py checks every word against the model
`timescale 1ns / 1ps

module snapshot_tb #(
  parameter int P = 2
);

  localparam int TONES = 128;
  localparam int ENTRIES = 16384;
  localparam int RESET_CLOCKS = 20;
  localparam int BINS_LAG = 138;
  localparam int DAC_SPAN = 512;
  localparam int READ_CLOCKS = 64;

  // Clocks and resets
  logic ctrl_clk = 1'b0, syn_clk = 1'b0, dac_slow_clk = 1'b0;
  logic ctrl_rst = 1'b1, syn_rst = 1'b1, dac_slow_rst = 1'b1;

  initial forever #8 ctrl_clk = ~ctrl_clk;
  initial forever #(2.0 * P) syn_clk = ~syn_clk;
  initial begin
    #1.1;
    forever #4 dac_slow_clk = ~dac_slow_clk;
  end

  // Device under test
  logic [1:0]  point = '0, trigger = '0;
  logic [6:0]  first_tone = '0;
  logic [7:0]  tone_count = '0;
  logic        arm_capture = 1'b0, abort_capture = 1'b0, sync_tick = 1'b0;
  logic [31:0] crc_errors = '0, clip_count = '0;
  logic        armed, capturing, done;
  logic [14:0] entries;
  logic [31:0] first_frame;
  logic        read = 1'b0;
  logic [14:0] read_address = '0;
  logic        read_done;
  logic [31:0] read_data;
  logic [P-1:0]       tone_valid = '0, tone_first = '0, bins_valid = '0, bins_first = '0, other_valid = '0;
  logic [P-1:0][17:0] u_home_re = '0, u_home_im = '0, u_other_re = '0, u_other_im = '0;
  logic [P-1:0][4:0]  bins_exponent = '0;
  logic [P-1:0][17:0] bins_a_re = '0, bins_a_im = '0, bins_b_re = '0, bins_b_im = '0;
  logic               snap_valid = 1'b0;
  logic [1:0][13:0]   snap_i = '0, snap_q = '0;

  snapshot #(.P(P)) dut (.*);

  function automatic logic [31:0] mix(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] x;
    x = a * 32'h9E3779B1 + b * 32'h85EBCA77 + c * 32'hC2B2AE3D;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B3C6D;
    return x ^ (x >> 12);
  endfunction

  function automatic logic [17:0] sext17(input logic [31:0] value);
    return {value[16], value[16:0]};
  endfunction

  // Tone stream: engine e carries frame S+e, one tone per clock
  int tone_superframe = 0;

  initial begin : tone_stream
    logic [17:0] u_re, u_im, o_re, o_im;
    wait (!syn_rst);
    @(posedge syn_clk);
    #0.5;
    forever begin
      for (int tone = 0; tone < TONES; tone++) begin
        for (int e = 0; e < P; e++) begin
          int frame;
          frame = tone_superframe + e;
          u_re = sext17(mix(frame, tone, 1));
          u_im = sext17(mix(frame, tone, 2));
          other_valid[e] = mix(frame, tone, 3) % 8 == 0;
          o_re = other_valid[e] ? sext17(mix(frame, tone, 4)) : 18'd0;
          o_im = other_valid[e] ? sext17(mix(frame, tone, 5)) : 18'd0;
          u_home_re[e] = u_re - o_re;
          u_home_im[e] = u_im - o_im;
          u_other_re[e] = o_re;
          u_other_im[e] = o_im;
          tone_valid[e] = 1'b1;
          tone_first[e] = tone == 0;
        end
        @(posedge syn_clk);
        #0.5;
      end
      tone_superframe += P;
    end
  end

  // Bin stream, the bin assembler's latency behind: beat k carries Xs[k] and Xs[k+128]
  int bins_superframe = 0;

  initial begin : bins_stream
    wait (!syn_rst);
    repeat (BINS_LAG + 1) @(posedge syn_clk);
    #0.5;
    forever begin
      for (int beat = 0; beat < TONES; beat++) begin
        for (int e = 0; e < P; e++) begin
          int frame;
          frame = bins_superframe + e;
          bins_valid[e] = 1'b1;
          bins_first[e] = beat == 0;
          bins_exponent[e] = 5'(int'(mix(frame, 0, 10) % 17) - 8);
          bins_a_re[e] = mix(frame, beat, 6);
          bins_a_im[e] = mix(frame, beat, 7);
          bins_b_re[e] = mix(frame, beat, 8);
          bins_b_im[e] = mix(frame, beat, 9);
        end
        @(posedge syn_clk);
        #0.5;
      end
      bins_superframe += P;
    end
  end

  // DAC tap, two samples per clock
  int dac_sample = 0;

  initial begin : dac_stream
    wait (!dac_slow_rst);
    @(posedge dac_slow_clk);
    #0.5;
    forever begin
      snap_valid = 1'b1;
      for (int s = 0; s < 2; s++) begin
        snap_i[s] = mix(dac_sample + s, 0, 11);
        snap_q[s] = mix(dac_sample + s, 0, 12);
      end
      @(posedge dac_slow_clk);
      #0.5;
      dac_sample += 2;
    end
  end

  // Outputs as sampled at each ctrl edge, which the control tasks below wait on
  logic armed_seen = 1'b0, capturing_seen = 1'b0, done_seen = 1'b0, read_done_seen = 1'b0;

  always @(posedge ctrl_clk) begin
    armed_seen <= armed;
    capturing_seen <= capturing;
    done_seen <= done;
    read_done_seen <= read_done;
  end

  // Control side
  int log_file;
  int errors = 0;

  task automatic ctrl_tick();
    @(posedge ctrl_clk);
    #1;
  endtask


  function automatic void fail(string text);
    $fdisplay(log_file, "error %s", text);
    errors++;
  endfunction

  task automatic arm(input logic [1:0] capture_point, input logic [1:0] capture_trigger, input int first,
                     input int count);
    point = capture_point;
    trigger = capture_trigger;
    first_tone = 7'(first);
    tone_count = 8'(count);
    arm_capture = 1'b1;
    ctrl_tick();
    arm_capture = 1'b0;
  endtask

  // Where the capture may start: from what is streaming now to a few superframes on
  task automatic span(input logic [1:0] capture_point, output int earliest, output int latest);
    case (capture_point)
      2'd0: begin earliest = tone_superframe; latest = tone_superframe + 6 * P; end
      2'd1: begin earliest = bins_superframe; latest = bins_superframe + 6 * P; end
      default: begin earliest = dac_sample - 4; latest = dac_sample + DAC_SPAN; end
    endcase
  endtask

  task automatic finish_capture(input string name, input int earliest, input int latest);
    string line;
    int clock;
    for (clock = 0; clock < 64 && done_seen !== 1'b0; clock++) ctrl_tick();
    for (clock = 0; clock < 4_000_000 && done_seen !== 1'b1; clock++) ctrl_tick();
    if (done_seen !== 1'b1) begin
      fail($sformatf("capture %s never finished", name));
      return;
    end
    $fdisplay(log_file, "capture %s %0d %0d %0d %0d %0d %0d %0d", name, point, first_tone, tone_count, first_frame,
              entries, earliest, latest);
    for (int address = 0; address < 2 * ENTRIES; address++) begin
      read_address = 15'(address);
      read = 1'b1;
      ctrl_tick();
      read = 1'b0;
      for (clock = 0; clock < READ_CLOCKS && read_done_seen !== 1'b1; clock++) ctrl_tick();
      if (read_done_seen !== 1'b1) begin
        fail($sformatf("capture %s: no read_done for word %0d", name, address));
        return;
      end
      line = {line, $sformatf(" %08h", read_data)};
      if (address % 16 == 15) begin
        $fdisplay(log_file, "words%s", line);
        line = "";
      end
      ctrl_tick();
    end
  endtask

  task automatic software_capture(input string name, input logic [1:0] capture_point, input int first,
                                  input int count);
    int earliest, latest;
    span(capture_point, earliest, latest);
    arm(capture_point, 2'd0, first, count);
    finish_capture(name, earliest, latest);
  endtask

  // Armed, and nothing must start before the trigger
  task automatic wait_armed(input string name);
    repeat (400) ctrl_tick();
    if (armed_seen !== 1'b1 || capturing_seen !== 1'b0 || done_seen !== 1'b0)
      fail($sformatf("capture %s: armed %b capturing %b done %b before its trigger", name, armed_seen, capturing_seen,
                     done_seen));
  endtask

  initial begin
    string log_path;
    int earliest, latest;
    bit quick;
    if (!$value$plusargs("log=%s", log_path)) begin
      $display("error: give +log=FILE");
      $fatal(1);
    end
    quick = $test$plusargs("quick");
    log_file = $fopen(log_path, "w");

    repeat (RESET_CLOCKS) ctrl_tick();
    ctrl_rst = 1'b0;
    syn_rst = 1'b0;
    dac_slow_rst = 1'b0;
    repeat (200) ctrl_tick();

    software_capture("bin", 2'd1, 0, 0);
    if (!quick) begin
      software_capture("tone_all", 2'd0, 0, 128);
      software_capture("tone_clipped", 2'd0, 120, 20);
      software_capture("dac", 2'd2, 0, 0);

      // Sync trigger
      arm(2'd2, 2'd1, 0, 0);
      wait_armed("sync");
      span(2'd2, earliest, latest);
      sync_tick = 1'b1;
      ctrl_tick();
      sync_tick = 1'b0;
      finish_capture("sync", earliest, latest);

      // CRC-error trigger: a count cleared to zero does not fire, a new error does
      crc_errors = 32'd5;
      repeat (4) ctrl_tick();
      arm(2'd0, 2'd2, 3, 40);
      wait_armed("crc");
      crc_errors = '0;
      wait_armed("crc");
      span(2'd0, earliest, latest);
      crc_errors = 32'd1;
      finish_capture("crc", earliest, latest);

      // Clip trigger
      arm(2'd1, 2'd3, 0, 0);
      wait_armed("clip");
      span(2'd1, earliest, latest);
      clip_count = clip_count + 32'd3;
      finish_capture("clip", earliest, latest);

      // Arming during a capture starts over with the new settings
      arm(2'd2, 2'd0, 0, 0);
      repeat (300) ctrl_tick();
      if (capturing_seen !== 1'b1) fail("rearm: the first capture is not running");
      span(2'd0, earliest, latest);
      arm(2'd0, 2'd0, 64, 64);
      finish_capture("rearm", earliest, latest);

      // Abort while armed
      arm(2'd0, 2'd1, 0, 128);
      wait_armed("abort");
      abort_capture = 1'b1;
      ctrl_tick();
      abort_capture = 1'b0;
      repeat (100) ctrl_tick();
      if (armed_seen !== 1'b0 || capturing_seen !== 1'b0 || done_seen !== 1'b0)
        fail($sformatf("abort: armed %b capturing %b done %b", armed_seen, capturing_seen, done_seen));
      software_capture("after_abort", 2'd2, 0, 0);
    end

    $fdisplay(log_file, "done with %0d bench errors", errors);
    $fclose(log_file);
    $finish;
  end

endmodule
