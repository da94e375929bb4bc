# Full place and route at grade 8, runs 13 and 14: two changes after run 12

Runs 13 and 14 placed two changes made while run 12 was routing, each on
seeds 1 to 4 with the Makefile's `pnr` target:

- run 13, commit cfef02c: the turned butterflies of the inverse FFT register
  their turn from markers a clock ahead, after run 11 missed twice on that
  path (51,538 TRELLIS_COMB, 46,958 TRELLIS_FF, 223,999 arcs);
- run 14, commit abc100d: cfef02c plus own copies of the snapshot unit's
  tone and bin start flags for its capture sequencing, after run 12 seed 1
  missed on that path (51,500 TRELLIS_COMB, 46,958 TRELLIS_FF, 223,895 arcs).

Each met every clock on one seed:

    run 13 seed 2: Info: Max frequency for clock '$glbnet$eth_clk': 129.97 MHz (PASS at 125.00 MHz)
    run 14 seed 1: Info: Max frequency for clock '$glbnet$eth_clk': 126.94 MHz (PASS at 125.00 MHz)
    run 14 seed 2: ERROR: Max frequency for clock '$glbnet$eth_clk': 121.65 MHz (FAIL at 125.00 MHz)

| Clock | Target MHz | Run 13 seed 2 | Run 13 seed 3 | Run 14 seed 1 | Run 14 seed 2 |
|---|---|---|---|---|---|
| eth_clk (syn, eth, link_tx) | 125 | 129.97 | 117.76 FAIL | 126.94 | 121.65 FAIL |
| dac_slow_clk | 125 | 147.89 | 154.56 | 152.67 | 146.74 |
| ctrl_clk | 62.5 | 81.91 | 67.69 | 69.93 | 76.53 |
| rgmii_rx_clk | 125 | 187.76 | 163.85 | 178.03 | 164.37 |
| link_rx_clk | 125 | 171.56 | 151.42 | 166.14 | 164.77 |
| osc_clk | 38.75 | 210.61 | 198.10 | 203.13 | 237.42 |

Worst synthesis-clock paths:

    run 13 seed 2: clocks.syn_reset.reset_register (51,23) -> 4.88 ns -> tones.rest_ram
      write enable LUT (102,81) -> 2.04 ns -> tones.rest_ram (64,82); 7.69 ns, 0.78 ns logic
    run 14 seed 1: engine[1].assembler frame_sum -> sum_fits (local, 7.88 ns, 2.20 ns logic)
    run 14 seed 2: capture.capture_point (80,17) -> write_bin_start logic (66,14),
      (29,13), (40,3) -> capture.exponent_table[3] enable (37,2); 8.22 ns, 1.48 ns logic

Routing took 1,378 s for run 13 seed 2, and 3,703 s and 2,074 s for run 14
seeds 1 and 2. Run 13 seed 3 routed in 7,370 s and missed at 117.76 MHz on a bin bank's
forward compare, which the placer spread from (24,57) to (76,42) and back to
(59,18) (8.49 ns, 1.22 ns logic), and run 13 seeds 1 and 4 were stopped
after 8,006 and 7,840 s of routing with 78,987 and 42,235 arcs left. Run 14 seed 3 logged nothing after iteration 5
of the placer's annealing refinement for about 70 minutes of processor time
and was stopped, and run 14 seed 4 was stopped after 3,589 s of routing with
72,856 arcs left.

Neither tree had a second passing seed when the landing tree had to be
fixed, so commit 525e228 returns the RTL to a55b3d2, which run 12 placed
with every clock met on seeds 2 and 4, and makes seed 2 the committed seed.
The two changes stay in the history as cfef02c and abc100d.

The synthesis reset now appears as the worst path of two passing seeds (run
12 seed 2 into the filter, run 13 seed 2 into the tone path's rest RAM),
with 0.12 to 0.31 ns of slack, because one reset register drives every
synthesis-clock unit across the die.

Not checked: hold beyond nextpnr's own report (no routed log names a hold
violation), the DAC edge clock, the routed delays of the clock crossings,
and the bitstreams of these runs.
