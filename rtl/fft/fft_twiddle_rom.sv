// Twiddle ROM holding every STRIDE-th word of the twiddle table
module fft_twiddle_rom #(
  parameter int STRIDE = 1,
  parameter     TWIDDLE_FILE = "rtl/fft/twiddle.hex",
  localparam int INDEX_WIDTH = 8 - $clog2(STRIDE)
) (
  input  logic                   clk,
  input  logic [INDEX_WIDTH-1:0] index,     // twiddle m = index * STRIDE
  output logic [17:0]            wr, wi     // three clocks after index
);

  logic [INDEX_WIDTH-1:0] address;
  logic [35:0] word, word_out;

  always_ff @(posedge clk) begin
    address <= index;
    word_out <= word;
  end

  assign {wr, wi} = word_out;

  // The full table goes to block RAM. Subsampled tables shrink to a few
  // hundred LUTs once the unused address bits are tied off, so they stay in
  // logic and keep the block RAMs free.
  if (STRIDE == 1) begin : block
    logic [35:0] table_words [256];
    initial $readmemh(TWIDDLE_FILE, table_words);

    always_ff @(posedge clk) word <= table_words[address];

  end else begin : logic_rom
    (* ram_style = "logic" *) logic [35:0] table_words [256];
    initial $readmemh(TWIDDLE_FILE, table_words);

    always_ff @(posedge clk) word <= table_words[{address, ($clog2(STRIDE))'(0)}];
  end

endmodule
