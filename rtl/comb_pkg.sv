// Shared sizes and types of the comb synthesizer
package comb_pkg;

  localparam int BINS = 256;
  localparam int HOP = 128;
  localparam int TONES = 128;
  localparam int TAPS_PER_PHASE = 12;

  localparam int SAMPLE_WIDTH = 18;   // tone, bin and IFFT data
  localparam int ACCUM_WIDTH = 25;    // bin accumulators
  localparam int FILTER_WIDTH = 26;   // polyphase filter output
  localparam int EXPONENT_WIDTH = 5;  // frame exponent, -8..8
  localparam int DAC_WIDTH = 14;

  // one host-table entry, as copied at a commit
  typedef struct packed {
    logic        enable;
    logic [31:0] freq;
    logic [31:0] phase;
    logic [15:0] amp_i;   // a = A*gI/2
    logic [15:0] amp_q;   // b = A*gQ/2
    logic [15:0] delta;
  } tone_entry_t;

  localparam int TONE_ENTRY_WIDTH = $bits(tone_entry_t);

endpackage
