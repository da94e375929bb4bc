# Full place and route at grade 8, run 5: the integrated top level

Run 5 is the first full run with the link, tracking, snapshots, single-tone
generator, reference monitor and clocking in the top level (commit
`dfc4ecf`), with `rtl/pfb/*.sv` and `rtl/fft/*.sv` of runs/ooc-grade8-run4.md
overlaid, including the rotators' pipeline registers. Seed 1 used the
Makefile's `pnr` target, and the other seeds the same nextpnr command with
`--seed N`.

The design has grown to 58,141 TRELLIS_COMB (69%), 54,319 TRELLIS_FF, 133
DP16KD and 100 MULT18X18D (64%, 9 spacers), and 251,576 arcs to route.

Seed 2 routed in 1,438 s:

    Info: Max frequency for clock '$glbnet$rgmii_rx_clk$TRELLIS_IO_IN': 150.94 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock              'ref_clk$TRELLIS_IO_IN': 711.24 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock  '$glbnet$link_rx_clk$TRELLIS_IO_IN': 148.88 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                    '$glbnet$osc_clk': 224.11 MHz (PASS at 38.75 MHz)
    Info: Max frequency for clock               '$glbnet$dac_slow_clk': 137.72 MHz (PASS at 125.00 MHz)
    ERROR: Max frequency for clock                    '$glbnet$eth_clk': 83.61 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock                   '$glbnet$ctrl_clk': 77.26 MHz (PASS at 62.50 MHz)

eth_clk (the 125 MHz clock of synthesis, Ethernet and link transmit) fails in
the snapshot capture. A count, two carry chains and a compare decide the
clock enable of the exponent table in one clock:

    capture.capture_count -> next_base (carry) -> fitted_end (carry)
      -> superframe_on -> capture.exponent_table[42] CE
      11.96 ns, 3.00 ns logic, 8.96 ns routing

That path needs a register in the snapshot unit. The ctrl path, 12.94 ns
against 16 ns, runs from the tracking window's elapsed count through the
commit event to the clock enable of the loop's validated bank, with 2.51 ns
of it on one route across the die. dac_slow now passes on this seed with the
same reset route as run 4 (7.26 ns).

| Clock | Target MHz | Run 4 seed 1 | Run 5 seed 2 |
|---|---|---|---|
| eth_clk (syn, eth, link_tx) | 125 | 146.69 | 83.61 FAIL |
| dac_slow_clk | 125 | 176.90 | 137.72 |
| ctrl_clk | 62.5 | 167.95 | 77.26 |
| rgmii_rx_clk | 125 | 210.00 | 150.94 |
| link_rx_clk | 125 | 705.72 | 148.88 |
| osc_clk | 38.75 | 357.78 | 224.11 |

nextpnr gives no figure for the DAC edge clock, which drives only ODDRX2F
cells, and none for hold, which it prints only when it finds a violation.
`flow/check_report.py` fails on such a line, as a copy of the run 4 log with
one added hold line showed.

The other placements did not finish routing in the time available:

| Seed | Router | State when stopped |
|---|---|---|
| 1 | router1 | 179,476 arcs left after 2,250 s, about 4 minutes per 1000 arcs |
| 3 | router1 | 189,669 arcs left after 1,702 s, about 9 minutes per 1000 arcs |
| 4 | router1 | 73,279 arcs left after 3,205 s, about 18 s per 1000 arcs |
| 1 | router2 | 11,653 overused wires at iteration 14, down from 11,923 at iteration 9 |

So at this size the congestion of run 4 is back on most placements. Router2's
heat map of seed 1 (iteration 5, 19,267 overused) spreads it over the
filter's tap sums, the bin assemblers, the inverse FFTs, the single-tone
generator, the tracking loop and the snapshot read-out, whose
`capture.read_block` nets are now the worst single nets, around the DSP row
at y = 34 and the block RAM row at y = 46. The design fills 69% of the LUT sites
(58,141 TRELLIS_COMB) against 46% in run 4.

runs/placement-grade8.png is the placement of seed 2 (red tone path, orange
and yellow bin assemblers, blue inverse FFTs, green filter, purple output
stage and single-tone generator, dark grey control plane, light grey the
link, tracking and snapshot units).

Not checked: whether the filter and inverse FFT paths meet 125 MHz in this
design, because nextpnr reports only the worst path of each clock, the
routed delays of the clock crossings, and the bitstream of this run.
