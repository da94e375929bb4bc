// Prototype coefficients h[i*128 + r] of all twelve taps for one phase r
module pfb_coefficient_rom #(
  parameter PROTOTYPE_FILE = "rtl/pfb/prototype.hex"
) (
  input  logic              clk,
  input  logic [6:0]        phase,
  output logic [11:0][17:0] coefficient     // four clocks after phase
);

  // Twelve reads per clock would take six block RAMs, so the table is kept
  // in LUTs. Each tap's 128 words are looked up as eight tables of 16, one
  // LUT deep, and the top three phase bits then pick one of them over two
  // clocks, because a deeper lookup with its wide fanout misses 166 MHz.
  (* rom_style = "logic" *) logic [17:0] prototype [1536];
  initial $readmemh(PROTOTYPE_FILE, prototype);

  logic [6:0]  address;
  logic [2:0]  section;
  logic        upper_half;
  logic [17:0] section_word [12][8];
  logic [17:0] half_word [12][2];

  always_ff @(posedge clk) begin
    address <= phase;

    for (int i = 0; i < 12; i++)
      for (int s = 0; s < 8; s++)
        section_word[i][s] <= prototype[i * 128 + s * 16 + int'(address[3:0])];
    section <= address[6:4];

    for (int i = 0; i < 12; i++)
      for (int h = 0; h < 2; h++)
        half_word[i][h] <= section_word[i][h * 4 + int'(section[1:0])];
    upper_half <= section[2];

    for (int i = 0; i < 12; i++)
      coefficient[i] <= half_word[i][upper_half];
  end

endmodule
