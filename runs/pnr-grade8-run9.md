# Full place and route at grade 8, run 9: read-out start on a register

Run 9 places and routes commit 19f189b, run 8's tree with the bin
assembler's read-out start decided a clock ahead into its own register. The
design fills 51,571 TRELLIS_COMB (61%), 46,922 TRELLIS_FF (56%), 149 DP16KD
and 100 MULT18X18D, with 223,900 arcs. Seeds 1 to 4 ran side by side with
the Makefile's `pnr` target (router1), and seeds 1 and 2 once more with
`--router router2`, six nextpnr processes on one machine.

Seed 2 routed in 4,101 s:

    Info: Max frequency for clock '$glbnet$rgmii_rx_clk$TRELLIS_IO_IN': 173.16 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock              'ref_clk$TRELLIS_IO_IN': 675.68 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock  '$glbnet$link_rx_clk$TRELLIS_IO_IN': 164.26 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                    '$glbnet$osc_clk': 253.29 MHz (PASS at 38.75 MHz)
    Info: Max frequency for clock               '$glbnet$dac_slow_clk': 134.55 MHz (PASS at 125.00 MHz)
    ERROR: Max frequency for clock                    '$glbnet$eth_clk': 120.19 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock                   '$glbnet$ctrl_clk': 69.21 MHz (PASS at 62.50 MHz)

The bin assembler's read-out start is gone. The synthesis clock now misses
by 0.32 ns on the synthesis reset into the link transmitter's frequency
buffer, whose syn-side registers sit in the link region at the right edge:

    clocks.syn_reset.reset_register (50,18) -> store_freq enable LUT (109,52)
      -> four LUTs -> link_out.core.buffer bank register (110,37)
      routing 4.28 ns to the first LUT; 8.32 ns, 1.30 ns logic

The buffer's store registers loaded only when the reset was low, so the
reset entered a wide clock enable. Commit 1058990 keeps the reset only
on writing and store_valid; the other registers may load during a reset
because writing is low after it and the next landing loads them again before
any store. The link bench and the syn and link_tx reset scenarios pass with
it. It has not been placed yet.

Seed 3 was stopped after 6,217 s of routing with 516 arcs left, spending
one to four minutes on each batch of 1,000 arcs.

Seeds 1 and 4 had 151,000 and 130,000 arcs left after about 4,850 s and
were stopped. router2 on seed 2's placement brought the overused wires from
74,748 to about 3,500 in 16 iterations and then no lower (4,000 to 8,100
from iteration 21 to 29) and was stopped, and router2 on seed 1 was stopped
at iteration 4 with 32,836. Router1 on seed 2 spent its last 700 s on 15,000 arcs before it
finished, so the congestion is real and spread: the used wires per 4 x 4
tile block of run 8's routed seed 1 were 1,639 at the median and 2,609 at
the most, with no single hot spot.

| Clock | Target MHz | Run 8 seed 1 | Run 9 seed 2 |
|---|---|---|---|
| eth_clk (syn, eth, link_tx) | 125 | 120.50 FAIL | 120.19 FAIL |
| dac_slow_clk | 125 | 151.86 | 134.55 |
| ctrl_clk | 62.5 | 69.69 | 69.21 |
| rgmii_rx_clk | 125 | 179.05 | 173.16 |
| link_rx_clk | 125 | 155.93 | 164.26 |
| osc_clk | 38.75 | 201.82 | 253.29 |

runs/placement-grade8.png now shows seed 2 of this run: the output stage
(purple) in its region by the DAC banks at the left, the tone path (red),
bin assemblers (orange, yellow), inverse FFTs (blues), filter (green) and
control plane (grey).

Not checked: hold beyond nextpnr's own report (this log names no hold
violation), the DAC edge clock, the routed delays of the clock crossings,
and the bitstream of this run.
