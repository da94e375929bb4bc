# Out-of-context runs 5: the synthesis units after the P=3 reductions

The four synthesis units were placed and routed alone after the inverse FFT,
tone path and filter were made smaller and the bin assembler's read-out
start was moved onto a register. `make ooc` ran on a clean export of commit
f3a2ea6 (RTL of 19f189b) at grade 8 and 166 MHz, with the tone path and
filter at P=2. For grade 7 the same netlists of bin_assembler and ifft256
(they have no P) and the P=3 netlists of tone_path and polyphase_filter from
`make resource-table` on that RTL were run by hand with the Makefile's other
options:

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --freq 111
      --placer static --seed 1

| Unit | Grade 8, 166 MHz | before | Grade 7 at P=3, 111 MHz |
|---|---|---|---|
| tone_path, syn_clk | 182.98 | 181.7 | 151.61 |
| tone_path, ctrl_clk | 227.07 | | 186.01 |
| bin_assembler | 180.21 | 168.6 | 153.07 |
| ifft256 | 189.32 | 191.4 | 158.88 |
| polyphase_filter | 175.50 | 185.3 | 143.16 |

"Before" is the last record of each unit (runs/ooc-grade8-run3.md and
runs/ooc-grade8-run4.md). Every unit keeps its third of margin at grade 8.
The worst paths of the bin assembler, inverse FFT and filter are now a
DP16KD read into its first fabric register (4.10 to 4.26 ns clock-to-out of
the block, 5.3 to 5.7 ns in all), because yosys does not use the block's
output register:

    polyphase_filter: coefficient_rom.table_pair[0].prototype (91,46) -> coefficient register (91,59)
      clk-to-q 4.26 ns, routing 1.43 ns; 5.70 ns
    ifft256: radix4[1].half_commutator.upper_delay block RAM (62,70) -> out_data (62,63)
      clk-to-q 4.26 ns, routing 1.02 ns; 5.28 ns

The bin assembler's read-out start, which limited the full runs 7 and 8, no
longer appears; its worst path is a bank read at 5.55 ns.

Not checked: seeds other than 1, and the link, tracking and snapshot units,
whose last figures are in earlier records.
