// Host table, both banks, written from ctrl and read from syn. Every copy
// holds both banks and has its own read port, so that each frame of a
// superframe reads its entry on the clock it needs it.
module tone_host_table #(
  parameter int COPIES = 1
) (
  input  logic                  ctrl_clk,
  input  logic                  write,
  input  logic                  write_bank,
  input  logic [6:0]            write_tone,
  input  comb_pkg::tone_entry_t write_entry,
  input  logic                  syn_clk,
  input  logic [COPIES-1:0]     read_bank,
  input  logic [COPIES-1:0][6:0] read_tone,
  output comb_pkg::tone_entry_t [COPIES-1:0] read_entry
);

  for (genvar copy = 0; copy < COPIES; copy++) begin : copies
    comb_pkg::tone_entry_t words [0:255];
    comb_pkg::tone_entry_t word_read;

    // Every tone is disabled in both banks until the first commit.
    initial
      for (int word = 0; word < 256; word++)
        words[word] = '0;

    always_ff @(posedge ctrl_clk)
      if (write)
        words[{write_bank, write_tone}] <= write_entry;

    always_ff @(posedge syn_clk) begin
      word_read <= words[{read_bank[copy], read_tone[copy]}];
      read_entry[copy] <= word_read;
    end
  end

endmodule
