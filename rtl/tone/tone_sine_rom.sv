// Quarter-wave sine table, sine and cosine at one index, two clocks from index to data
module tone_sine_rom #(
  parameter TABLE_FILE = "rtl/tone/quarter_sine.hex"
) (
  input  logic        clk,
  input  logic [10:0] index,
  output logic [16:0] sine,
  output logic [16:0] cosine
);

  logic [16:0] table_words [0:2047];
  logic [16:0] sine_read, cosine_read;

  initial $readmemh(TABLE_FILE, table_words);

  // Q[2047 - i] is the cosine at the centre of entry i
  always_ff @(posedge clk) begin
    sine_read <= table_words[index];
    cosine_read <= table_words[~index];
    sine <= sine_read;
    cosine <= cosine_read;
  end

endmodule
