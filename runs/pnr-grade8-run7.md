# Full place and route at grade 8, run 7: floorplan and local frame markers

Run 7 places and routes commit fafd689 with the two fixes that run 6 called
for: a floorplan that keeps the output stage, every dac_slow flip-flop and
the dac_slow reset synchronizer by the DAC banks and the link units by
theirs (flow/floorplan.py, given to nextpnr with `--pre-place`), and one
frame marker per bin assembler (variables marked local_copy keep their own
flops, checked by flow/check_copies.py). The tree also runs the output
stage's gain product on the MULT18X18D pipeline register, so no step of any
multiplier is left to nextpnr's combinational arc. Seeds 1 to 4 ran side by
side with the Makefile's `pnr` target on a clean export.

The netlist is the size of run 6's: 57,202 TRELLIS_COMB (68%), 56,114
TRELLIS_FF (67%), 133 DP16KD and 100 MULT18X18D. The floorplan's regions
took 5,249 logic cells of 20,064 (DAC banks) and 1,267 of 16,008 (link
banks) in a trial placement of run 6's netlist.

## Results

Seed 4 routed its 250,797 arcs in 2,959 s:

    Info: Max frequency for clock '$glbnet$rgmii_rx_clk$TRELLIS_IO_IN': 171.70 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock              'ref_clk$TRELLIS_IO_IN': 716.85 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock  '$glbnet$link_rx_clk$TRELLIS_IO_IN': 156.03 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                    '$glbnet$osc_clk': 211.51 MHz (PASS at 38.75 MHz)
    Info: Max frequency for clock               '$glbnet$dac_slow_clk': 153.52 MHz (PASS at 125.00 MHz)
    ERROR: Max frequency for clock                    '$glbnet$eth_clk': 121.48 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock                   '$glbnet$ctrl_clk': 75.72 MHz (PASS at 62.50 MHz)

Both paths of run 6 are gone. dac_slow now has 2.0 ns of slack, and its
worst path stays inside the region (a snapshot FIFO pointer, 6.51 ns). The
synthesis clock misses by 0.23 ns on one path:

    tones.output_tone_delay stages[18] (99,6) -> two LUTs -> superframe_base (33,80)
      routing 6.08 ns to the counter's clock enable; 8.23 ns, 0.76 ns logic

The frame-number counter in comb_top stepped on the tone path's first-beat
flags through two LUTs, and the placer put it by the bin assemblers, across
the die from the tone path. ctrl's worst path is the tracking loop's
settings RAM through a multiplier (13.21 ns of 16 ns).

Seed 1 took 4,549 s to route and reached 98.51 MHz on the synthesis clock,
with dac_slow (134.99 MHz) and ctrl (69.49 MHz) met. Its worst path stays
inside one bin assembler, whose cells the placer spread from row 17 to row
64:

    engine[0].assembler.part_first (73,17) -> frame_open logic (73,64)
      -> LUT (39,17) -> readout_frame clock enable (39,26)
      10.15 ns, 1.75 ns logic

The start of the read-out was decided from part_first and the beat count
through a compare and two LUTs, and that decision drives the clock enable of
the 25-bit read-out frame number and the read-out counters. Run 6's
bin assembler path was the same enable.

Seeds 2 and 3 were stopped after about 3,070 s of routing with 85,000 and
110,000 arcs still to route; neither had converged. Their placer estimates
(synthesis clock 85.4 and 86.8 MHz, dac_slow 94.3 and 111.1 MHz) were in
the range of the other seeds, whose routed figures came out about 40% above
the estimate (seed 4: 85.4 estimated, 121.5 routed).

## Next

The counter now steps a clock later from a registered enable, when every
assembler has already taken the old value, so the frame numbers do not
change (commit f12a2cb). The bin assembler decides the read-out start a clock
ahead, from beat 126 and the first beat about to arrive, into a register of
its own (frame_last), which gives the same start on every clock. The inverse FFT, tone path and filter changes made
for the P=3 fit also take 9,194 flip-flops and 5,154 LUT sites off the P=2
build (46,920 flip-flops and 48,067 LUT sites), which should shorten the
routing that kept seeds 2 and 3 from finishing. Run 8 places the counter
change and the smaller units; the read-out start was changed after it had
begun.

| Clock | Target MHz | Run 6 seed 2 | Run 6 seed 3 | Run 7 seed 4 | Run 7 seed 1 |
|---|---|---|---|---|---|
| eth_clk (syn, eth, link_tx) | 125 | 100.13 FAIL | 107.22 FAIL | 121.48 FAIL | 98.51 FAIL |
| dac_slow_clk | 125 | 76.10 FAIL | 151.56 | 153.52 | 134.99 |
| ctrl_clk | 62.5 | 71.75 | 74.01 | 75.72 | 69.49 |
| rgmii_rx_clk | 125 | 178.95 | 179.40 | 171.70 | 164.72 |
| link_rx_clk | 125 | 158.96 | 144.72 | 156.03 | 145.88 |
| osc_clk | 38.75 | 204.08 | 191.06 | 211.51 | 214.41 |

Not checked: hold beyond nextpnr's own report (this log names no hold
violation), the DAC edge clock (ODDRX2F cells only), the routed delays of
the clock crossings, and the bitstream of this run.
