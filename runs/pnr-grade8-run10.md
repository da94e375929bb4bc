# Full place and route at grade 8, run 10: link buffer enable off the reset

Run 10 places and routes commit 80f03d2, whose RTL is that of 1058990: the
synthesis reset no longer enters the link frequency buffer's store enable.
The netlist fills 51,572 TRELLIS_COMB (61%), 46,922 TRELLIS_FF (56%), 149
DP16KD and 100 MULT18X18D, with 224,034 arcs. Seeds 1 to 4 ran with the
Makefile's `pnr` target (static placer, floorplan, router1), and the same
seeds once more with the HeAP placer at a lower density target, to see
whether a wider spread routes more easily:

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --pre-place flow/floorplan.py
      --placer heap --placer-heap-beta 0.7 --seed N

The link buffer path of run 9 is gone. Seed 3 routed in 2,771 s and seed 1
in 5,733 s, each with one new path on the synthesis clock:

    seed 3: ERROR: Max frequency for clock '$glbnet$eth_clk': 115.45 MHz (FAIL at 125.00 MHz)
    seed 1: ERROR: Max frequency for clock '$glbnet$eth_clk': 117.26 MHz (FAIL at 125.00 MHz)

    seed 3: capture.dac_crossing write_view pointer sync (41,7) -> gray to binary,
      5-bit read level, zero test -> 2.51 ns -> capture.dac_word_valid (99,13)
      8.66 ns, 2.30 ns logic
    seed 1: engine[1] radix4[1] half_commutator marker RAM (103,66) -> two LUTs
      -> 3.72 ns -> rotation phase LUT (63,16) -> index CCU2C -> ROM address
      8.53 ns, 1.73 ns logic

The snapshot unit's DAC crossing sits by the DAC banks with the other
dac_slow logic, and the capture that counts its words sits at the right of
the die. Commit fb306e4 tests the crossing for a word in gray code, the
synchronized write pointer against the read pointer, so only two LUT levels
stay ahead of the long route. In the inverse FFT the rotation after stage 1
counted its beat position from the commutator's markers through a LUT into
the twiddle index adder. Commit a55b3d2 taps those markers a clock earlier
and registers the position, so the long route now ends at a register.

| Clock | Target MHz | Run 10 seed 3 | Run 10 seed 1 | HeAP seed 3 |
|---|---|---|---|---|
| eth_clk (syn, eth, link_tx) | 125 | 115.45 FAIL | 117.26 FAIL | 114.35 FAIL |
| dac_slow_clk | 125 | 144.97 | 143.78 | 156.72 |
| ctrl_clk | 62.5 | 81.97 | 78.33 | 68.11 |
| rgmii_rx_clk | 125 | 176.87 | 176.24 | 161.21 |
| link_rx_clk | 125 | 167.93 | 165.10 | 163.88 |
| osc_clk | 38.75 | 213.86 | 240.21 | 246.79 |

Seeds 2 and 4 were stopped after about 4,750 and 5,020 s of routing with
81,899 and 48,355 arcs left. HeAP with a density target of 0.7 gave a
legal wirelength of about 850,000 against the static placer's 570,000 to
590,000, and its placements routed no better: seed 3 finished in 5,022 s,
seeds 2 and 4 were stopped with 33,298 and 59,472 arcs left after about
4,300 s, and seed 1 was stopped after 6,180 s with 40 arcs left, having
spent over an hour on its last thousand. Its seed 3
missed on a bin bank's block RAM output, which HeAP placed 52 columns from
the register it feeds (4.26 ns clock-to-out and 4.48 ns of routing). The
static placer stays the flow's placer.

Not checked: hold beyond nextpnr's own report (no routed log names a hold
violation), the DAC edge clock, the routed delays of the clock crossings,
and the bitstream of this run.
