// Both host-table banks, written from ctrl and read from syn
module tone_host_table (
  input  logic                  ctrl_clk,
  input  logic                  write,
  input  logic                  write_bank,
  input  logic [6:0]            write_tone,
  input  comb_pkg::tone_entry_t write_entry,
  input  logic                  syn_clk,
  input  logic [6:0]            read_tone,
  output comb_pkg::tone_entry_t bank0_entry,
  output comb_pkg::tone_entry_t bank1_entry
);

  comb_pkg::tone_entry_t bank0 [0:127];
  comb_pkg::tone_entry_t bank1 [0:127];
  comb_pkg::tone_entry_t bank0_read, bank1_read;

  // Every tone is disabled in both banks until the first commit.
  initial
    for (int tone = 0; tone < 128; tone++) begin
      bank0[tone] = '0;
      bank1[tone] = '0;
    end

  always_ff @(posedge ctrl_clk) begin
    if (write && !write_bank)
      bank0[write_tone] <= write_entry;
    if (write && write_bank)
      bank1[write_tone] <= write_entry;
  end

  // The two banks are separate RAMs so that a superframe with a switch can read
  // the old and the new entry of a tone on the same clock.
  always_ff @(posedge syn_clk) begin
    bank0_read <= bank0[read_tone];
    bank1_read <= bank1[read_tone];
    bank0_entry <= bank0_read;
    bank1_entry <= bank1_read;
  end

endmodule
