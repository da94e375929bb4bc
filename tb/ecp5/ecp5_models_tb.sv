// Self-check of the ECP5 primitive models
`timescale 1ns / 1ps

module ecp5_models_tb;
  int checks = 0;
  int errors = 0;

  task automatic expect_near(string what, real value, real target, real tolerance);
    checks++;
    if (value < target - tolerance || value > target + tolerance) begin
      errors++;
      $display("FAIL %s: %0.4f, expected %0.4f", what, value, target);
    end
  endtask

  task automatic expect_bit(string what, logic value, logic target);
    checks++;
    if (value !== target) begin
      errors++;
      $display("FAIL %s: %b, expected %b", what, value, target);
    end
  endtask

  // Reference at 125 MHz that can be stopped
  logic ref_clk = 1'b0;
  logic ref_running = 1'b1;

  always begin
    #4.0;
    if (ref_running)
      ref_clk = !ref_clk;
    else
      ref_clk = 1'b0;
  end

  // Main PLL as comb_top sets it up
  logic clk_250, clk_125, clk_125_shifted, clk_62m5, main_locked;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(3), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(8), .CLKOS3_CPHASE(7), .CLKOS3_FPHASE(0)
  ) main_pll (
    .CLKI(ref_clk), .CLKFB(clk_250),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_250), .CLKOS(clk_125), .CLKOS2(clk_125_shifted), .CLKOS3(clk_62m5),
    .LOCK(main_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Second PLL of the P=3 build
  logic clk_83m3, second_locked;

  EHXPLLL #(
    .CLKI_DIV(3), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0)
  ) syn_pll (
    .CLKI(ref_clk), .CLKFB(clk_83m3),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_83m3), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(second_locked), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Edge clock, divider and serializers
  logic edge_stop = 1'b1;
  logic divider_reset = 1'b1;
  logic edge_clk, slow_clk;

  ECLKSYNCB edge_sync (.ECLKI(clk_250), .STOP(edge_stop), .ECLKO(edge_clk));
  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clk), .RST(divider_reset), .ALIGNWD(1'b0), .CDIVX(slow_clk));

  logic [3:0] slot_word = 4'b0000;
  logic [7:0] word_count = '0;
  logic serial_data, serial_clock;

  // A new 4-bit word every slow clock: count, so each slot is traceable
  always @(posedge slow_clk) begin
    word_count <= word_count + 1'b1;
    slot_word <= word_count[3:0];
  end

  ODDRX2F data_serializer (
    .SCLK(slow_clk), .ECLK(edge_clk), .RST(divider_reset),
    .D0(slot_word[0]), .D1(slot_word[1]), .D2(slot_word[2]), .D3(slot_word[3]), .Q(serial_data)
  );
  ODDRX2F clock_serializer (
    .SCLK(slow_clk), .ECLK(edge_clk), .RST(divider_reset),
    .D0(1'b1), .D1(1'b0), .D2(1'b1), .D3(1'b0), .Q(serial_clock)
  );

  // A second data cell with its own reset, released while ECLK runs
  logic late_reset = 1'b1;
  logic late_data;

  ODDRX2F late_serializer (
    .SCLK(slow_clk), .ECLK(edge_clk), .RST(late_reset),
    .D0(slot_word[0]), .D1(slot_word[1]), .D2(slot_word[2]), .D3(slot_word[3]), .Q(late_data)
  );

  // Shortest high phase of ECLKO
  realtime edge_rise = 0.0;
  realtime shortest_edge_high = 1.0e9;

  always @(posedge edge_clk) edge_rise = $realtime;
  always @(negedge edge_clk)
    if ($realtime - edge_rise < shortest_edge_high) shortest_edge_high = $realtime - edge_rise;

  // Both data cells' slots, compared one ECLK edge apart
  task automatic compare_cells(input int shift, output int differences);
    logic [7:0] aligned, late;
    differences = 0;
    repeat (32) begin
      @(posedge edge_clk);
      #0.5 aligned = {aligned[6:0], serial_data};
      late = {late[6:0], late_data};
      @(negedge edge_clk);
      #0.5 aligned = {aligned[6:0], serial_data};
      late = {late[6:0], late_data};
      if (shift == 0 ? aligned[0] != late[0] : aligned[0] != late[2]) differences++;
    end
  endtask

  // Single-rate DDR cells
  logic ddr_out;
  logic ddr_q0, ddr_q1;
  logic ddr_in = 1'b0;

  ODDRX1F ddr_output (.SCLK(clk_125), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(ddr_out));
  IDDRX1F ddr_input (.D(ddr_in), .SCLK(clk_125), .RST(1'b0), .Q0(ddr_q0), .Q1(ddr_q1));

  // Oscillator
  logic osc_clk;

  OSCG #(.DIV(8)) oscillator (.OSC(osc_clk));

  // Clocks by number for measure_period
  localparam int CLOCK_250 = 0, CLOCK_125 = 1, CLOCK_125_SHIFTED = 2, CLOCK_62M5 = 3,
                 CLOCK_83M3 = 4, CLOCK_EDGE = 5, CLOCK_SLOW = 6, CLOCK_OSC = 7;

  wire [7:0] clocks = {osc_clk, slow_clk, edge_clk, clk_83m3, clk_62m5, clk_125_shifted,
                       clk_125, clk_250};

  task automatic measure_period(input int which, output real period);
    realtime first;
    @(posedge clocks[which]);
    first = $realtime;
    repeat (16) @(posedge clocks[which]);
    period = ($realtime - first) / 16.0;
  endtask

  // Multiplier with each register option, on its own clock
  localparam int VECTORS = 8;
  // Listed from the last vector to the first
  localparam logic [18*VECTORS-1:0] LEFT = {18'sd131071, -18'sd77, 18'sd12345, 18'sd0,
                                               -18'sd1, 18'sd131071, -18'sd131072, -18'sd131072};
  localparam logic [18*VECTORS-1:0] RIGHT = {-18'sd131072, 18'sd4096, -18'sd678, -18'sd5,
                                                -18'sd1, 18'sd131071, 18'sd131071, -18'sd131072};

  function automatic logic signed [17:0] left_operand(int k);
    return LEFT[18*k +: 18];
  endfunction

  function automatic logic signed [17:0] right_operand(int k);
    return RIGHT[18*k +: 18];
  endfunction

  logic mult_clk = 1'b0;
  logic multiplier_done = 1'b0;
  logic signed [17:0] mult_a = '0, mult_b = '0;
  logic [3:0][35:0] mult_p;

  always #4.0 mult_clk = !mult_clk;

  for (genvar latency = 0; latency <= 3; latency++) begin : mult_option
    localparam INPUT_CLOCK = latency >= 1 ? "CLK0" : "NONE";
    localparam PIPELINE_CLOCK = latency == 3 ? "CLK0" : "NONE";
    localparam OUTPUT_CLOCK = latency >= 2 ? "CLK0" : "NONE";

    /* verilator lint_off PINMISSING */
    MULT18X18D #(
      .REG_INPUTA_CLK(INPUT_CLOCK), .REG_INPUTB_CLK(INPUT_CLOCK),
      .REG_PIPELINE_CLK(PIPELINE_CLOCK), .REG_OUTPUT_CLK(OUTPUT_CLOCK), .GSR("DISABLED")
    ) multiplier (
      .A17(mult_a[17]), .A16(mult_a[16]), .A15(mult_a[15]), .A14(mult_a[14]), .A13(mult_a[13]),
      .A12(mult_a[12]), .A11(mult_a[11]), .A10(mult_a[10]), .A9(mult_a[9]), .A8(mult_a[8]),
      .A7(mult_a[7]), .A6(mult_a[6]), .A5(mult_a[5]), .A4(mult_a[4]), .A3(mult_a[3]),
      .A2(mult_a[2]), .A1(mult_a[1]), .A0(mult_a[0]),
      .B17(mult_b[17]), .B16(mult_b[16]), .B15(mult_b[15]), .B14(mult_b[14]), .B13(mult_b[13]),
      .B12(mult_b[12]), .B11(mult_b[11]), .B10(mult_b[10]), .B9(mult_b[9]), .B8(mult_b[8]),
      .B7(mult_b[7]), .B6(mult_b[6]), .B5(mult_b[5]), .B4(mult_b[4]), .B3(mult_b[3]),
      .B2(mult_b[2]), .B1(mult_b[1]), .B0(mult_b[0]),
      .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
      .CLK0(mult_clk), .CLK1(1'b0), .CLK2(1'b0), .CLK3(1'b0),
      .CE0(1'b1), .CE1(1'b1), .CE2(1'b1), .CE3(1'b1),
      .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(1'b0),
      .P35(mult_p[latency][35]), .P34(mult_p[latency][34]), .P33(mult_p[latency][33]),
      .P32(mult_p[latency][32]), .P31(mult_p[latency][31]), .P30(mult_p[latency][30]),
      .P29(mult_p[latency][29]), .P28(mult_p[latency][28]), .P27(mult_p[latency][27]),
      .P26(mult_p[latency][26]), .P25(mult_p[latency][25]), .P24(mult_p[latency][24]),
      .P23(mult_p[latency][23]), .P22(mult_p[latency][22]), .P21(mult_p[latency][21]),
      .P20(mult_p[latency][20]), .P19(mult_p[latency][19]), .P18(mult_p[latency][18]),
      .P17(mult_p[latency][17]), .P16(mult_p[latency][16]), .P15(mult_p[latency][15]),
      .P14(mult_p[latency][14]), .P13(mult_p[latency][13]), .P12(mult_p[latency][12]),
      .P11(mult_p[latency][11]), .P10(mult_p[latency][10]), .P9(mult_p[latency][9]),
      .P8(mult_p[latency][8]), .P7(mult_p[latency][7]), .P6(mult_p[latency][6]),
      .P5(mult_p[latency][5]), .P4(mult_p[latency][4]), .P3(mult_p[latency][3]),
      .P2(mult_p[latency][2]), .P1(mult_p[latency][1]), .P0(mult_p[latency][0])
    );
    /* verilator lint_on PINMISSING */
  end

  // One vector a clock, and each option's product checked after its latency
  initial begin
    logic signed [35:0] expected;
    for (int cycle = 0; cycle < VECTORS + 3; cycle++) begin
      @(negedge mult_clk);
      for (int latency = 1; latency <= 3; latency++) begin
        if (cycle - latency >= 0 && cycle - latency < VECTORS) begin
          expected = 36'(left_operand(cycle - latency) * right_operand(cycle - latency));
          checks++;
          if (mult_p[latency] !== expected) begin
            errors++;
            $display("FAIL MULT18X18D latency %0d, %0d * %0d: %0d, expected %0d", latency,
                     left_operand(cycle - latency), right_operand(cycle - latency), $signed(mult_p[latency]), expected);
          end
        end
      end
      if (cycle < VECTORS) begin
        mult_a = left_operand(cycle);
        mult_b = right_operand(cycle);
        #0.1;
        expected = 36'(left_operand(cycle) * right_operand(cycle));
        checks++;
        if (mult_p[0] !== expected) begin
          errors++;
          $display("FAIL MULT18X18D without registers, %0d * %0d: %0d", left_operand(cycle), right_operand(cycle),
                   $signed(mult_p[0]));
        end
      end
    end
    multiplier_done = 1'b1;
  end

  real period;
  realtime rise_125, rise_shifted;
  logic [3:0] received;

  initial begin
    // Lock
    #100;
    expect_bit("LOCK low after 12 input periods", main_locked, 1'b0);
    wait (main_locked);
    expect_near("lock time (ns)", $realtime, 64 * 8.0 + 8.0, 24.0);
    wait (second_locked);

    // Output frequencies and the 90 degree copy
    measure_period(CLOCK_250, period);
    expect_near("CLKOP period", period, 4.0, 0.01);
    measure_period(CLOCK_125, period);
    expect_near("CLKOS period", period, 8.0, 0.01);
    measure_period(CLOCK_125_SHIFTED, period);
    expect_near("CLKOS2 period", period, 8.0, 0.01);
    measure_period(CLOCK_62M5, period);
    expect_near("CLKOS3 period", period, 16.0, 0.01);
    measure_period(CLOCK_83M3, period);
    expect_near("second PLL period", period, 12.0, 0.01);
    @(posedge clk_125);
    rise_125 = $realtime;
    @(posedge clk_125_shifted);
    rise_shifted = $realtime;
    expect_near("CLKOS2 delay (ns)", rise_shifted - rise_125, 2.0, 0.01);
    measure_period(CLOCK_OSC, period);
    expect_near("OSCG period", period, 1000.0 * 8 / 310.0, 0.01);

    // Edge clock held by STOP
    repeat (4) @(posedge clk_125);
    expect_bit("ECLKO while stopped", edge_clk, 1'b0);
    checks++;
    if (slow_clk !== 1'b0) begin
      errors++;
      $display("FAIL CDIVX runs while its ECLK is stopped");
    end

    // Start-up order of comb_top
    divider_reset = 1'b0;
    repeat (4) @(posedge clk_125);
    edge_stop = 1'b0;
    measure_period(CLOCK_EDGE, period);
    expect_near("ECLKO period", period, 4.0, 0.01);
    measure_period(CLOCK_SLOW, period);
    expect_near("CDIVX period", period, 8.0, 0.01);

    // ODDRX2F: the clock cell gives 1 with each rising ECLK edge, and the
    // data slots that follow a rising clock edge carry D0, D1, D2, D3 of one
    // word, with consecutive words one slow clock apart.
    repeat (8) begin
      @(posedge slow_clk);
      #0.5 received[0] = serial_data;
      expect_bit("clock cell slot 0", serial_clock, 1'b1);
      @(negedge edge_clk);
      #0.5 received[1] = serial_data;
      expect_bit("clock cell slot 1", serial_clock, 1'b0);
      @(posedge edge_clk);
      #0.5 received[2] = serial_data;
      expect_bit("clock cell slot 2", serial_clock, 1'b1);
      @(negedge edge_clk);
      #0.5 received[3] = serial_data;
      expect_bit("clock cell slot 3", serial_clock, 1'b0);
      checks++;
      // One slow clock in slot_word, one in the serializer's word register
      // and one to the next ECLK edge put the word three counts back
      if (received != 4'(word_count - 8'd3)) begin
        errors++;
        $display("FAIL ODDRX2F word %b, expected %b", received, 4'(word_count - 8'd3));
      end
    end

    // ODDRX2F word boundary. A cell released while ECLK runs, on the edge
    // after a CDIVX rise, takes its words one ECLK period late. The start-up
    // order (edge clock stopped, reset, release, start) brings it back.
    begin
      int differences;
      @(posedge slow_clk);
      #1 late_reset = 1'b0;
      repeat (4) @(posedge slow_clk);
      compare_cells(0, differences);
      checks++;
      if (differences == 0) begin
        errors++;
        $display("FAIL ODDRX2F released mid-word agrees with its neighbour");
      end
      compare_cells(1, differences);
      checks++;
      if (differences != 0) begin
        errors++;
        $display("FAIL ODDRX2F released mid-word is not one ECLK period late (%0d differences)", differences);
      end

      edge_stop = 1'b1;
      repeat (4) @(posedge clk_125);
      divider_reset = 1'b1;
      late_reset = 1'b1;
      repeat (4) @(posedge clk_125);
      expect_bit("ODDRX2F output under reset", serial_data, 1'b0);
      divider_reset = 1'b0;
      late_reset = 1'b0;
      repeat (4) @(posedge clk_125);
      edge_stop = 1'b0;
      repeat (4) @(posedge slow_clk);
      compare_cells(0, differences);
      checks++;
      if (differences != 0) begin
        errors++;
        $display("FAIL ODDRX2F cells differ after the start-up order (%0d differences)", differences);
      end
      expect_near("shortest ECLKO high phase (ns)", shortest_edge_high, 2.0, 0.01);
    end

    // ODDRX1F
    @(posedge clk_125);
    #1 expect_bit("ODDRX1F high half", ddr_out, 1'b1);
    @(negedge clk_125);
    #1 expect_bit("ODDRX1F low half", ddr_out, 1'b0);

    // IDDRX1F: 1 before the rising edge, 0 before the falling edge
    repeat (2) begin
      @(negedge clk_125);
      #2 ddr_in = 1'b1;
      @(posedge clk_125);
      #2 ddr_in = 1'b0;
    end
    @(posedge clk_125);
    #1;
    expect_bit("IDDRX1F Q0", ddr_q0, 1'b1);
    expect_bit("IDDRX1F Q1", ddr_q1, 1'b0);

    // Lost reference drops LOCK while the VCO slows down, and LOCK comes
    // back after relock
    ref_running = 1'b0;
    #100;
    expect_bit("LOCK after the reference stops", main_locked, 1'b0);
    #5us;
    @(posedge clk_250);
    rise_125 = $realtime;
    repeat (16) @(posedge clk_250);
    period = ($realtime - rise_125) / 16.0;
    checks++;
    if (period < 4.05 || period > 5.0) begin
      errors++;
      $display("FAIL CLKOP period %0.3f ns 5 us after the reference stopped", period);
    end
    ref_running = 1'b1;
    #200;
    expect_bit("LOCK right after the reference returns", main_locked, 1'b0);
    wait (main_locked);
    measure_period(CLOCK_62M5, period);
    expect_near("CLKOS3 period after relock", period, 16.0, 0.01);

    wait (multiplier_done);
    if (errors == 0 && checks > 0)
      $display("PASS ecp5 models: %0d checks", checks);
    else
      $display("FAIL ecp5 models: %0d of %0d checks failed", errors, checks);
    $finish;
  end

  initial begin
    #100us;
    $display("FAIL ecp5 models: time-out");
    $finish;
  end
endmodule
