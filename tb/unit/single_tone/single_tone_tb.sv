// Unit testbench of the single-tone generator against the model's words
`timescale 1ns / 1ps

module single_tone_tb;

  localparam int COLUMNS = 13;
  localparam int REPORT_LIMIT = 10;

  logic clk = 1'b0;
  logic rst = 1'b1, enable = 1'b0;
  logic [31:0] freq = '0;
  logic [15:0] amp = '0, gamma = '0, delta = '0;
  logic [1:0][13:0] i_word, q_word;
  logic [1:0] clip;

  always #4 clk = ~clk;

  single_tone dut (.*);

  // Vectors
  int rows = 0;
  int table_data[$];

  function automatic int field(int row, int column);
    return table_data[row * COLUMNS + column];
  endfunction

  task automatic load(input string path);
    string line;
    int fd, count;
    int value[COLUMNS];
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("FAIL single_tone: cannot open %s", path);
      $fatal(1);
    end
    void'($fgets(line, fd));
    if (line.len() < 20 || line.substr(0, 19) != "# rst enable freq am") begin
      $display("FAIL single_tone: %s has no single_tone.txt header", path);
      $fatal(1);
    end
    while ($fgets(line, fd)) begin
      count = $sscanf(line, "%d %d %d %d %d %d %d %d %d %d %d %d %d", value[0], value[1], value[2], value[3],
                      value[4], value[5], value[6], value[7], value[8], value[9], value[10], value[11], value[12]);
      if (count != COLUMNS) begin
        $display("FAIL single_tone: %s line %0d has %0d fields", path, rows + 2, count);
        $fatal(1);
      end
      for (int k = 0; k < COLUMNS; k++) table_data.push_back(value[k]);
      rows++;
    end
    $fclose(fd);
    if (rows == 0) begin
      $display("FAIL single_tone: %s holds no clocks", path);
      $fatal(1);
    end
  endtask

  // Checks
  int latency, header_latency = -1;
  int clock = 0;
  int errors = 0, unknowns = 0, checked = 0, wanted = 0;

  function automatic void compare(int row);
    int want_i, want_q, want_clip;
    for (int s = 0; s < 2; s++) begin
      want_i = field(row, 7 + 3 * s);
      want_q = field(row, 8 + 3 * s);
      want_clip = field(row, 9 + 3 * s);
      if ((^{i_word[s], q_word[s], clip[s]}) === 1'bx) begin
        if (unknowns < REPORT_LIMIT)
          $display("unknown: clock %0d sample %0d: i %h q %h clip %b", row, s, i_word[s], q_word[s], clip[s]);
        unknowns++;
      end else if ($signed(i_word[s]) != want_i || $signed(q_word[s]) != want_q || clip[s] != (want_clip != 0)) begin
        if (errors < REPORT_LIMIT)
          $display("mismatch: clock %0d sample %0d: expected i %0d q %0d clip %0d, got i %0d q %0d clip %b", row,
                   s, want_i, want_q, want_clip, $signed(i_word[s]), $signed(q_word[s]), clip[s]);
        errors++;
      end
    end
    checked++;
  endfunction

  // A pair still in the pipeline when a reset comes is flushed and not checked
  function automatic bit wanted_row(int row);
    if (field(row, 6) != 1) return 1'b0;
    for (int later = row + 1; later <= row + latency && later < rows; later++)
      if (field(later, 0) != 0) return 1'b0;
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    if (clock >= latency && clock - latency < rows && wanted_row(clock - latency)) compare(clock - latency);
    clock++;
  end

  // Stimulus, changed 1 ns after the edge
  initial begin
    string path;
    latency = dut.SINGLE_LATENCY;
    if (!$value$plusargs("header_latency=%d", header_latency) || header_latency != latency) begin
      $display("FAIL single_tone: SINGLE_LATENCY is %0d, the header line of the unit gives %0d", latency,
               header_latency);
      $fatal(1);
    end
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL single_tone: no +vectors=FILE");
      $fatal(1);
    end
    load(path);
    if (latency < 1 || latency > 64) begin
      $display("FAIL single_tone: SINGLE_LATENCY %0d is out of range", latency);
      $fatal(1);
    end
    for (int row = 0; row < rows; row++) wanted += wanted_row(row);

    for (int row = 0; row < rows + latency + 1; row++) begin
      if (row < rows) begin
        rst = field(row, 0) != 0;
        enable = field(row, 1) != 0;
        freq = field(row, 2);
        amp = 16'(field(row, 3));
        gamma = 16'(field(row, 4));
        delta = 16'(field(row, 5));
      end else begin
        enable = 1'b0;
      end
      @(posedge clk);
      #1;
    end

    if (errors == 0 && unknowns == 0 && checked == wanted && wanted > 0) begin
      $display("PASS single_tone: %0d clock pairs checked at latency %0d", checked, latency);
      $finish;
    end else begin
      $display("FAIL single_tone: %0d mismatches, %0d unknowns, %0d of %0d pairs checked", errors, unknowns,
               checked, wanted);
      $fatal(1);
    end
  end

endmodule
