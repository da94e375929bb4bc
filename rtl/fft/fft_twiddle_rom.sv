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
  logic [35:0] word_out;

  always_ff @(posedge clk) address <= index;

  assign {wr, wi} = word_out;

  // The full table goes to block RAM, which registers the read. Subsampled
  // tables shrink to a few hundred LUTs once the unused address bits are
  // tied off, so they stay in logic and keep the block RAMs free. Their
  // middle register holds the narrow address rather than the word.
  if (STRIDE == 1) begin : block
    logic [35:0] table_words [256];
    logic [35:0] word;
    initial $readmemh(TWIDDLE_FILE, table_words);

    always_ff @(posedge clk) begin
      word <= table_words[address];
      word_out <= word;
    end

  end else begin : logic_rom
    (* ram_style = "logic" *) logic [35:0] table_words [256];
    logic [INDEX_WIDTH-1:0] address_2;
    initial $readmemh(TWIDDLE_FILE, table_words);

    always_ff @(posedge clk) begin
      address_2 <= address;
      word_out <= table_words[{address_2, ($clog2(STRIDE))'(0)}];
    end
  end

endmodule
