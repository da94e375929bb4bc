# Full place and route at grade 8, run 6: the integrated design after the snapshot fix

Run 6 places and routes commit b9c9227, the first committed tree with every
unit in the top level, the filter and inverse FFT changes of run 4 and the
pipelined snapshot capture. Seeds 1, 2 and 3 ran side by side with the
Makefile's `pnr` target (`--placer static`, router1) on a clean export.

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/comb_top.lpf
      --placer static --seed N

The design fills 57,230 TRELLIS_COMB (68%), 56,222 TRELLIS_FF (67%), 133 of
208 DP16KD and 100 of 156 MULT18X18D. Seed 2 routed its 251,006 arcs in
2,248 s:

    Info: Max frequency for clock '$glbnet$rgmii_rx_clk$TRELLIS_IO_IN': 178.95 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock              'ref_clk$TRELLIS_IO_IN': 542.01 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock  '$glbnet$link_rx_clk$TRELLIS_IO_IN': 158.96 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                    '$glbnet$osc_clk': 204.08 MHz (PASS at 38.75 MHz)
    ERROR: Max frequency for clock               '$glbnet$dac_slow_clk': 76.10 MHz (FAIL at 125.00 MHz)
    ERROR: Max frequency for clock                    '$glbnet$eth_clk': 100.13 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock                   '$glbnet$ctrl_clk': 71.75 MHz (PASS at 62.50 MHz)

`flow/check_report.py` failed the run on the first ERROR line, as it must.
Seed 3 routed in 2,570 s:

    Info: Max frequency for clock '$glbnet$rgmii_rx_clk$TRELLIS_IO_IN': 179.40 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock              'ref_clk$TRELLIS_IO_IN': 574.71 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock  '$glbnet$link_rx_clk$TRELLIS_IO_IN': 144.72 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                    '$glbnet$osc_clk': 191.06 MHz (PASS at 38.75 MHz)
    Info: Max frequency for clock               '$glbnet$dac_slow_clk': 151.56 MHz (PASS at 125.00 MHz)
    ERROR: Max frequency for clock                    '$glbnet$eth_clk': 107.22 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock                   '$glbnet$ctrl_clk': 74.01 MHz (PASS at 62.50 MHz)

Its eth_clk path is the same bin assembler path as seed 2's (9.33 ns, 1.12 ns
logic). Seed 1 was still routing when this record was written (about
37,000 arcs left after 2,580 s); its figures are not recorded.

## Cause

Both failing paths are almost all routing, because the placer spreads the
units over most of the die at this fill:

    dac_slow: clocks.dac_slow_reset.reset_register (7,3) -> output_stage.control
      dac_slow_rst 6.35 ns to (100,57), two LUTs, dac_take 2.82 ns, 2.70 ns to
      the CE of dac_settings; 13.14 ns, 0.94 ns logic
    eth_clk: engine[1].assembler.part_first (95,52) -> engine[0].assembler
      frame_open, 4.30 ns to (19,59), CE of readout_frame; 9.99 ns, 1.12 ns logic

The snapshot path of run 5 (11.96 ns) is gone. The dac_slow reset already
limited seed 2 of run 4 (7.26 ns there) and now crosses the whole die from
the reset synchronizer at the left edge to the output stage's control
crossing, which was placed at the right. The bin assembler path goes from
one engine's frame marker to the other engine's read-out control.

## Next

A reset register next to the output stage's control crossing (or the
crossing kept at the left banks by a floorplan), and a registered copy of
part_first in each bin assembler, take both paths apart. Neither is in this
run. The design is also larger than the plan's 45,000 LUTs (54,170 LUT
sites), which keeps the router slow and the placement spread.

| Clock | Target MHz | Run 4 seed 1 (before the new units) | Run 5 seed 2 | Run 6 seed 2 | Run 6 seed 3 |
|---|---|---|---|---|---|
| eth_clk (syn, eth, link_tx) | 125 | 146.69 | 83.61 FAIL | 100.13 FAIL | 107.22 FAIL |
| dac_slow_clk | 125 | 176.90 | 137.72 | 76.10 FAIL | 151.56 |
| ctrl_clk | 62.5 | 167.95 | 77.26 | 71.75 | 74.01 |
| rgmii_rx_clk | 125 | 210.00 | 150.94 | 178.95 | 179.40 |
| link_rx_clk | 125 | 705.72 | 148.88 | 158.96 | 144.72 |
| osc_clk | 38.75 | 357.78 | 224.11 | 204.08 | 191.06 |

runs/placement-grade8.png now shows seed 2 of this run.

Not checked: hold beyond nextpnr's own report (it names a hold violation
only when it finds one, and this log names none), the DAC edge clock (only
ODDRX2F cells, no path nextpnr times), the step inside the output stage's
MULT18X18D, which runs without its pipeline register (covered only by
nextpnr's combinational arc for the block, 3.07 ns against 8 ns, from the
Trellis timing data that nextpnr-ecp5 uses), the routed delays of the clock
crossings, and the bitstream of this run.
