# Full place and route at grade 8, run 11: snapshot DAC crossing

Run 11 places and routes commit fb306e4, run 10's tree with the snapshot
unit's DAC crossing tested for a word in gray code. The netlist fills 51,571
TRELLIS_COMB (61%), 46,922 TRELLIS_FF (56%), 149 DP16KD and 100 MULT18X18D,
with 223,825 arcs. Seeds 1 to 4 ran with the Makefile's `pnr` target. A
second tree with the smaller bin assembler on top (live bits of set 1 in
LUT RAM, 50,599 TRELLIS_COMB, 45,520 TRELLIS_FF, 155 DP16KD, 220,436 arcs)
ran on seeds 1 to 3 beside it.

The snapshot path of run 10 is gone. Seeds 3 and 4 routed in 1,863 s and
2,602 s, and both missed on the same kind of path in stage 2 of an inverse
FFT:

    seed 3: ERROR: Max frequency for clock '$glbnet$eth_clk': 120.35 MHz (FAIL at 125.00 MHz)
    seed 4: ERROR: Max frequency for clock '$glbnet$eth_clk': 118.18 MHz (FAIL at 125.00 MHz)

    seed 3: engine[0] radix4[2] half_commutator last_markers out_first (119,49)
      -> 3.90 ns -> second_butterfly phase LUT (71,9) -> turn multiplexers
      -> carry chain -> out_upper_re (68,12); 8.31 ns, 2.03 ns logic

The commutator's markers sit by its delay RAMs, and the turned butterfly
that follows took its turn from the marker through a LUT into four carry
chains. Commit cfef02c gives the commutator a marker tap a clock ahead of
its outputs and registers the turn in the butterfly. The IFFT unit bench
passes with it and fails with 887,978 value mismatches when the turn is
left unregistered.

| Clock | Target MHz | Seed 3 | Seed 4 |
|---|---|---|---|
| eth_clk (syn, eth, link_tx) | 125 | 120.35 FAIL | 118.18 FAIL |
| dac_slow_clk | 125 | 145.69 | 160.80 |
| ctrl_clk | 62.5 | 70.65 | 77.21 |
| rgmii_rx_clk | 125 | 171.32 | 178.41 |
| link_rx_clk | 125 | 161.45 | 153.26 |
| osc_clk | 38.75 | 229.04 | 239.01 |

Seed 1 was stopped after 4,118 s of routing with 15,525 arcs left, and seed
2 after 2,205 s with 104,591. The tree with the smaller bin assembler did
not route faster: its seeds had 164,642, 129,953 and 116,927 arcs left after
about 2,300 s, against 23,747 to 109,067 for seeds 1, 2 and 4 of this tree
after about 2,100 s (seed 3 had finished), and they were stopped. That bin assembler stays off main (see the README).

Not checked: hold beyond nextpnr's own report (no routed log names a hold
violation), the DAC edge clock, the routed delays of the clock crossings,
and the bitstream of this run.
