// Prototype coefficients h[i*128 + r] of all twelve taps for one phase r
module pfb_coefficient_rom #(
  parameter PROTOTYPE_FILE = "rtl/pfb/prototype.hex"
) (
  input  logic              clk,
  input  logic [6:0]        phase,
  output logic [11:0][17:0] coefficient     // three clocks after phase
);

  // Twelve reads per clock would take six block RAMs, so the table is kept
  // in LUTs. Each half of the table is looked up on its own and registered,
  // and the top phase bit picks one a clock later, because a whole 7-input
  // lookup is too deep for one clock without wide LUTs.
  (* rom_style = "logic" *) logic [17:0] prototype [1536];
  initial $readmemh(PROTOTYPE_FILE, prototype);

  logic [6:0]        address;
  logic              upper_half;
  logic [11:0][17:0] lower_word, upper_word;

  always_ff @(posedge clk) begin
    address <= phase;

    for (int i = 0; i < 12; i++) begin
      lower_word[i] <= prototype[i * 128 + int'(address[5:0])];
      upper_word[i] <= prototype[i * 128 + 64 + int'(address[5:0])];
    end
    upper_half <= address[6];

    coefficient <= upper_half ? upper_word : lower_word;
  end

endmodule
