// Prototype coefficients h[i*128 + r] of all twelve taps for one phase r
module pfb_coefficient_rom #(
  parameter PROTOTYPE_FILE = "rtl/pfb/prototype.hex",
  parameter logic [59:0] COEFFICIENT_BITS = {12{5'd17}}  // |h| < 2^bits, five bits a tap
) (
  input  logic              clk,
  input  logic [6:0]        phase,
  output logic [11:0][17:0] coefficient     // two clocks after phase
);

  // The prototype is symmetric, h[n] = h[1536 - n], so taps 6 to 11 read
  // their mirror word (12 - i)*128 - r and every read falls in h[0] to
  // h[768]. Taps i and 11 - i share one block RAM, one on each port.
  localparam int TAPS = 12;
  localparam int WORDS = 1536;

  // Synthesis loads only the first 1,024 words, so that each table maps to
  // one DP16KD. Verilator stops on a file longer than the array, so the
  // simulators load all 1,536.
`ifdef SYNTHESIS
  localparam int TABLE_WORDS = 1024;
`else
  localparam int TABLE_WORDS = WORDS;
`endif

  localparam int TABLE_BITS = $clog2(TABLE_WORDS);

  logic [9:0] address [TAPS];

  for (genvar i = 0; i < TAPS; i++) begin : tap_address
    if (i < TAPS / 2) begin : direct
      assign address[i] = 10'(i * 128) + 10'(phase);
    end else begin : mirror
      assign address[i] = 10'((TAPS - i) * 128) - 10'(phase);
    end
  end

  for (genvar i = 0; i < TAPS / 2; i++) begin : table_pair
    logic [17:0] prototype [TABLE_WORDS];
    logic [17:0] word_direct, word_mirror;

    initial $readmemh(PROTOTYPE_FILE, prototype, 0, TABLE_WORDS - 1);

    always_ff @(posedge clk) begin
      word_direct <= prototype[TABLE_BITS'(address[i])];
      word_mirror <= prototype[TABLE_BITS'(address[TAPS-1-i])];
      coefficient[i] <= word_direct;
      coefficient[TAPS-1-i] <= word_mirror;
    end
  end

  // Prototype checks, simulation only. The adder widths of the lane sums
  // rest on the tap bounds and on the sum of magnitudes of each phase.
`ifndef SYNTHESIS
  initial begin : check
    logic [17:0] word [WORDS];
    int          magnitude, phase_sum;

    $readmemh(PROTOTYPE_FILE, word);
    for (int n = 1; n < WORDS; n++)
      if (word[n] !== word[WORDS-n]) $fatal(1, "prototype: h[%0d] differs from h[%0d]", n, WORDS - n);

    for (int r = 0; r < 128; r++) begin
      phase_sum = 0;
      for (int i = 0; i < TAPS; i++) begin
        magnitude = $signed(word[i*128 + r]) < 0 ? -int'($signed(word[i*128 + r]))
                                                 : int'($signed(word[i*128 + r]));
        if (magnitude >= 1 << COEFFICIENT_BITS[5*i +: 5])
          $fatal(1, "prototype: |h[%0d]| = %0d needs more than %0d bits", i*128 + r, magnitude,
                 COEFFICIENT_BITS[5*i +: 5]);
        phase_sum += magnitude;
      end
      if (phase_sum >= 1 << 17)
        $fatal(1, "prototype: magnitudes of phase %0d add up to %0d", r, phase_sum);
    end
  end
`endif

endmodule
