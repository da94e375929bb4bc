# Full place and route at grade 8, run 12: registered rotation position

Run 12 places and routes commit a55b3d2, run 11's tree with the beat
position of the inverse FFT's rotations after stages 1 and 2 registered from
markers four clocks ahead. The netlist fills 51,545 TRELLIS_COMB (61%),
46,950 TRELLIS_FF (56%), 149 DP16KD and 100 MULT18X18D, with about 223,800
arcs. Seeds 1 to 4 ran with the Makefile's `pnr` target.

Seeds 2 and 4 met every clock, the first placements of the whole design to
do so:

    seed 4: Info: Max frequency for clock '$glbnet$eth_clk': 127.53 MHz (PASS at 125.00 MHz)
    seed 2: Info: Max frequency for clock '$glbnet$eth_clk': 126.86 MHz (PASS at 125.00 MHz)

Their worst synthesis-clock paths are the stage 3 rotation of an inverse FFT
(seed 4, 7.84 ns, markers to the position count and the result RAM) and the
synthesis reset crossing the die into the filter's write registers (seed 2,
7.88 ns, 5.64 ns of it one route from (60,8) to (13,87)). Neither log names
a hold violation, and `flow/check_report.py` passed both.

Seed 1 missed in the snapshot unit, whose tone start flag the placer kept by
the taps at (101,64) while the capture sequencing it feeds sat at (70,12):

    seed 1: ERROR: Max frequency for clock '$glbnet$eth_clk': 115.71 MHz (FAIL at 125.00 MHz)
    capture.tone_start (101,64) -> 3.96 ns -> running, frame advance and fit
      logic (70,12) to (83,14) -> capture.engine_base (66,9); 8.64 ns, 1.40 ns logic

Commit abc100d gives the sequencing its own copies of the tone and bin start
flags.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| eth_clk (syn, eth, link_tx) | 125 | 115.71 FAIL | 126.86 | 127.53 |
| dac_slow_clk | 125 | 153.28 | 144.28 | 154.15 |
| ctrl_clk | 62.5 | 78.39 | 64.44 | 82.97 |
| rgmii_rx_clk | 125 | 180.83 | 167.08 | 162.87 |
| link_rx_clk | 125 | 150.04 | 147.86 | 151.13 |
| osc_clk | 38.75 | 191.53 | 204.79 | 202.18 |

Routing took 2,109 s (seed 1), 3,684 s (seed 2) and 2,416 s (seed 4).
Seed 3 was stopped after 7,716 s of routing with 40,659 arcs left.

Not checked: hold beyond nextpnr's own report, the DAC edge clock, the
routed delays of the clock crossings, and the bitstream of this run.
