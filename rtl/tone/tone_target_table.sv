// Offset-target table, four banks written from ctrl and read from syn
module tone_target_table
  import tone_pkg::*;
(
  input  logic         ctrl_clk,
  input  logic         write,
  input  logic [1:0]   write_bank,
  input  logic [6:0]   write_tone,
  input  tone_target_t write_target,
  input  logic         syn_clk,
  input  logic         read,
  input  logic [1:0]   read_bank,
  input  logic [6:0]   read_tone,
  output tone_target_t target
);

  tone_target_t targets [0:511];
  tone_target_t target_read;

  // Nothing is marked updated before the first write.
  initial
    for (int word = 0; word < 512; word++)
      targets[word] = '0;

  always_ff @(posedge ctrl_clk)
    if (write)
      targets[{write_bank, write_tone}] <= write_target;

  // Read only for a landing superframe that applies offsets, so a bank that
  // ctrl is filling is never sampled. The output register holds the last word
  // otherwise, and the path ignores it then.
  always_ff @(posedge syn_clk) begin
    if (read)
      target_read <= targets[{read_bank, read_tone}];
    target <= target_read;
  end

endmodule
