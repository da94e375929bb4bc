// Quarter-wave sine table, sine and cosine at one index, LATENCY clocks from index to data
module tone_sine_rom #(
  parameter TABLE_FILE = "rtl/tone/quarter_sine.hex",
  parameter int LATENCY = 2
) (
  input  logic        clk,
  input  logic [10:0] index,
  output logic [16:0] sine,
  output logic [16:0] cosine
);

  if (LATENCY != 2 && LATENCY != 3) begin : unsupported
    $error("tone_sine_rom: LATENCY must be 2 or 3");
  end

  logic [16:0] table_words [0:2047];
  logic [16:0] sine_read, cosine_read;

  initial $readmemh(TABLE_FILE, table_words);

  // Q[2047 - i] is the cosine at the centre of entry i
  always_ff @(posedge clk) begin
    sine_read <= table_words[index];
    cosine_read <= table_words[~index];
  end

  // The block RAM output has no register of its own in this flow and takes
  // about 4.3 ns to the first fabric register. A third clock lets that
  // register sit next to the RAM when the data goes far.
  if (LATENCY == 3) begin : held
    logic [16:0] sine_held, cosine_held;
    always_ff @(posedge clk) begin
      sine_held <= sine_read;
      cosine_held <= cosine_read;
      sine <= sine_held;
      cosine <= cosine_held;
    end
  end else begin : direct
    always_ff @(posedge clk) begin
      sine <= sine_read;
      cosine <= cosine_read;
    end
  end

endmodule
