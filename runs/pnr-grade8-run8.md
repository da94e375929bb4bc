# Full place and route at grade 8, run 8: smaller units, registered frame count

Run 8 places and routes commit f12a2cb: run 7's floorplan and local frame
markers, the frame-number counter stepping from a registered enable, and the
smaller inverse FFT, tone path and filter. The design now fills 51,556
TRELLIS_COMB (61%, was 68%), 46,920 TRELLIS_FF (56%, was 67%), 149 DP16KD
and 100 MULT18X18D, and has 223,814 arcs to route (was 250,797). Seeds 1 to
4 ran side by side with the Makefile's `pnr` target.

Seed 1 routed in 2,018 s, less than half of run 7's 4,549 s on the same
seed:

    Info: Max frequency for clock '$glbnet$rgmii_rx_clk$TRELLIS_IO_IN': 179.05 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock              'ref_clk$TRELLIS_IO_IN': 621.12 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock  '$glbnet$link_rx_clk$TRELLIS_IO_IN': 155.93 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                    '$glbnet$osc_clk': 201.82 MHz (PASS at 38.75 MHz)
    Info: Max frequency for clock               '$glbnet$dac_slow_clk': 151.86 MHz (PASS at 125.00 MHz)
    ERROR: Max frequency for clock                    '$glbnet$eth_clk': 120.50 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock                   '$glbnet$ctrl_clk': 69.69 MHz (PASS at 62.50 MHz)

The frame counter's path is gone. The synthesis clock misses by 0.30 ns on
the bin assembler's read-out start, the path of run 7's seed 1:

    engine[0].assembler.part_first (71,62) -> beat compare carry chain (71,89)
      -> LUT (70,67) -> LUT (42,64) -> readout_frame clock enable (42,63)
      8.30 ns, 1.64 ns logic

Few endpoints are near the limit. The slack histogram has one bin below
0.97 ns, holding fewer than 385 of the clock's endpoints. Commit 19f189b,
made while this run was placing, decides the read-out start a clock ahead
into a register of its own.

Seeds 2, 3 and 4 were stopped after 2,300 to 2,590 s of routing with 88,000,
73,000 and 147,000 arcs left. Seed 3 was spending over three minutes on a
batch of 1,000 arcs. The placer's estimates for those seeds (synthesis clock
78.8, 81.8 and 91.2 MHz) were below seed 1's, and router1 spends most of its
time ripping up congested regions of such placements.

| Clock | Target MHz | Run 7 seed 4 | Run 7 seed 1 | Run 8 seed 1 |
|---|---|---|---|---|
| eth_clk (syn, eth, link_tx) | 125 | 121.48 FAIL | 98.51 FAIL | 120.50 FAIL |
| dac_slow_clk | 125 | 153.52 | 134.99 | 151.86 |
| ctrl_clk | 62.5 | 75.72 | 69.49 | 69.69 |
| rgmii_rx_clk | 125 | 171.70 | 164.72 | 179.05 |
| link_rx_clk | 125 | 156.03 | 145.88 | 155.93 |
| osc_clk | 38.75 | 211.51 | 214.41 | 201.82 |

Not checked: hold beyond nextpnr's own report (this log names no hold
violation), the DAC edge clock, the routed delays of the clock crossings,
and the bitstream of this run.
