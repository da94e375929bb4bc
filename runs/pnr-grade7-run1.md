# Place and route of the P=3 build at grade 7, run 1

At grade 7 the synthesis clock drops to 83.333 MHz and every engine works
on three samples per clock (P=3). `make pnr-grade7` synthesizes comb_top at
P=3 with `flow/synth.tcl`, checks the netlist against the device's
multipliers, EBR, LUTs and flip-flops, and places and routes it:

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/comb_top.lpf
      --placer static --seed 1

The LPF does not name syn_clk, which at P=3 comes from the second EHXPLLL.
nextpnr derives its constraint from the 125 MHz on ref_clk, so the same LPF
serves both P and no P=3 fragment is needed:

    Info:     Input frequency of PLL 'clocks.syn_from_second.syn_pll' is constrained to 125.0 MHz
    Info:     Derived frequency constraint of 83.3 MHz for net syn_clk

The target checks for the second line, because without it syn_clk would be
left unconstrained and nextpnr would not time the synthesis logic.

No run got past placement. The design did not fit on the first tree, and
on the later ones nextpnr never finished legalising the placement.

## Commit f22d2da

Synthesis needs 162 MULT18X18D against the device's 156, so the target
stops before nextpnr:

    resource_table: P=3 needs 162 MULT18X18D against the device's 156

nextpnr was then run by hand with the same options. It reports 103% of the
multipliers, and its static placer printed `Strict legalising 357 cells...`
and nothing more for 17 minutes, after which it was stopped.

## Commits a1dfa73 and 2e759bf

Both trees fit the multipliers, and both are far fuller than the P=2
build. The run on `a1dfa73` (clean tree) and the run on `2e759bf` with the
uncommitted changes listed in runs/resources-p2-p3.md (section After) both
finished the global placement and then stayed in the final strict
legalisation of every cell, printing nothing more, until they were stopped
after 52 and 77 minutes in all. The target then fails as it should:

    check_report: [Errno 2] No such file or directory: '.../pnr-p3/report.json'

| Cell | Available | f22d2da | a1dfa73 | 2e759bf | 2e759bf at P=2 |
|---|---:|---:|---:|---:|---:|
| MULT18X18D | 156 | 162 (103%) | 155 (99%) | 146 (93%) | 100 |
| DP16KD | 208 | 106 | 155 | 155 | 133 |
| TRELLIS_COMB | 83,640 | 53,204 (63%) | 75,090 (89%) | 77,891 (93%) | 58,183 (69%) |
| TRELLIS_FF | 83,640 | 57,349 (68%) | 70,784 (84%) | 73,715 (88%) | 54,311 (64%) |
| Strict legalisation | | not ended in 17 min | not ended in 43 min | not ended in 65 min | ended within 8 min |

    Info: ⌁   group COMB pre-spacer utilisation 93.13% (target 70.00%)
    Info: ⌁   group FF pre-spacer utilisation 88.13% (target 70.00%)
    Info: Strict legalising 84665 cells...

The static placer spreads the cells toward a density of 70%. Its global
placement ends with a similar overlap at both P (COMB 9.9% and FF 3.9% at
P=2, COMB 11.3% and FF 6.9% at P=3), but at P=3 the legaliser must then
find sites for those cells in a device with 7% of its LUT sites and 12% of
its flip-flops left. To confirm that the fill and not the speed grade
stops it, the P=2 netlist of the same tree was placed at grade 7 with the
same options. It legalised within eight minutes of the start and was then
stopped.

The HeAP placer fails the same way on the P=3 netlist of `2e759bf` once
its attempts per cell are bounded. With `--placer heap
--placer-heap-cell-placement-timeout 100000` (18,049 attempts) it stopped
after five minutes, and with the maximum density raised from 0.9 to 0.97
and 1,804,904 attempts it stopped after eleven, each time on a flip-flop:

    ERROR: Unable to find legal placement for cell
      'engine[1].assembler.parities[1].sets[1].bank.older_TRELLIS_FF_Q_54'
      of type 'TRELLIS_FF' after 18050 attempts
    ERROR: Unable to find legal placement for cell
      'output_stage.multiplier[0].scale.partial_TRELLIS_FF_Q_4'
      of type 'TRELLIS_FF' after 1804905 attempts

Two flip-flops of an ECP5 slice share their clock, set/reset and clock
enable. The P=3 netlist has 1,078 such control sets, 798 of them with fewer
than eight flip-flops, against 1,008 at P=2, so the sets hardly change with
P. What changes is the count, 73,715 flip-flops against 54,311, and at 88%
few free slices are left near a flip-flop whose set is not already there.
We expect P=3 to place once its flip-flops and LUT cells come down toward
the P=2 fill, near the placer's 70% target (about 58,500 of each).

No clock was timed, because nextpnr reports frequencies only after
placement.

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| syn_clk | 83.33 | not reached |
| eth_clk, dac_slow_clk, link_rx_clk, rgmii_rx_clk | 125 | not reached |
| ctrl_clk | 62.5 | not reached |
| osc_clk | 38.75 | not reached |

Not checked: timing of any clock, hold, the routed crossing delays, other
seeds and the bitstream. The target now stops nextpnr after three hours
(`GRADE7_TIMEOUT`), so that a hung legalisation fails the check instead of
running on.
