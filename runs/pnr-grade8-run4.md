# Full place and route at grade 8, run 4: congestion at the multiplier rows

With every multiplier on the MULT18X18D's own registers (commit `67bf629`)
the full design no longer finished routing. We ran it again on commit
`f22d2da`, whose RTL is that of `67bf629`, once with each router, and read the
router's congestion figures and the placer's log. Both runs were stopped.

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/comb_top.lpf
      --placer static --seed 1 [--router router2 --router2-heatmap heat]

| Router | Arcs | Where it was stopped |
|---|---|---|
| router1 | 168,305 | 128,058 arcs left after 773 s of routing, about 10 s per 1000 arcs |
| router2 | | iteration 9 after about 45 minutes, still 5,433 overused wires |

Router2's first iteration reports the figure seen before:

    iter=1 wires=777986 overused=50406 overuse=64796

## Cause

The heat map of that iteration puts the overuse in the multiplier rows. Of
115,202 overused wire-uses, 16,397 lie in rows 8 to 11 around the DSP row at
y = 10 (the worst tiles are x = 64 to 93 there), and the next rows are those
around the DSP row at y = 58 and the block RAM row at y = 22. By net, the
filter's tap sums and the FFT rotators lead, which are the nets that now run
straight between the MULT18X18D pins and the adders, and the single worst
nets are the coefficient ROM address (`filter.stage_beat[3]`, about 300 to
400 overused wires per bit) and the two constant nets that feed the
multipliers' CE, RST and SIGNED pins.

The placer was the first suspect. The design used 111 of 156 MULT18X18D,
above the static placer's 70% spreading target, so the multiplier group got
no spacers, and legalising the 282 hard blocks doubled the wire length:

    group MUL pre-spacer utilisation 71.15% (target 70.00%)
    Strict legalising 282 cells...
    HPWL after legalise: 452007.031250 (delta: 227803.093750)

A control run showed that this was not the cause. With only the filter
change below on `f22d2da`, still 111 multipliers and no spacers, router1
routed all 170,011 arcs in 884 s (clk_125 reached 114.81 MHz there, on a bin
assembler path across the die, and the other clocks met). So the cause lies
in the filter, and the part of the filter
change that touches the congested nets is the coefficient ROM. Each of its
432 output bits was a 64-word function, built by synthesis as a LUT tree
five deep, and all of them hung on the same six address bits with about 300
loads each. Why the same ROM routed in run 3, before the multipliers took
their own registers, was not worked out. The sharing of CLK, CE and RST
inside a DSP block is not the cause either: nextpnr remaps every
multiplier's CLK1 to 3, CE1 to 3 and RST1 to 3 onto one net each, and a test
design of 40 multipliers routed the same with those pins left open.

## Fix

- The coefficient ROM takes its phase a clock earlier and looks up eight
  16-word sections per tap, one LUT deep, then picks the section over two
  clocks (runs/ooc-grade8-run4.md).
- The filter's `write_last` and the commutators' read addresses come from
  registers.
- The stage-3 rotation of the inverse FFT runs without multipliers, which
  brings the design to 105 MULT18X18D (67.3%). That is needed for grade 7,
  and the multiplier group now gets its spacers, but it is not what removed
  the congestion.

The run used commit `f22d2da` with `rtl/pfb/*.sv` and `rtl/fft/*.sv` of this
change overlaid (the rotators still without their pipeline register), the
Makefile's `pnr` target for seed 1 and the same nextpnr command for seed 2.
Router1 routed about 175,900 arcs in 1,917 s on seed 1 and in 1,001 s on seed 2.
Router2 on the same placement still had 2,002 overused wires at iteration
16 and was stopped, so the flow keeps router1.

Seed 1:

    Info: Max frequency for clock          'link_rx_clk$TRELLIS_IO_IN': 705.72 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                    '$glbnet$osc_clk': 357.78 MHz (PASS at 38.75 MHz)
    Info: Max frequency for clock               '$glbnet$dac_slow_clk': 176.90 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rx_clk$TRELLIS_IO_IN': 210.00 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                   '$glbnet$clk_62m5': 167.95 MHz (PASS at 62.50 MHz)
    Info: Max frequency for clock                    '$glbnet$clk_125': 146.69 MHz (PASS at 125.00 MHz)

Seed 2:

    Info: Max frequency for clock          'link_rx_clk$TRELLIS_IO_IN': 765.70 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                    '$glbnet$osc_clk': 321.65 MHz (PASS at 38.75 MHz)
    ERROR: Max frequency for clock               '$glbnet$dac_slow_clk': 124.78 MHz (FAIL at 125.00 MHz)
    Info: Max frequency for clock '$glbnet$rgmii_rx_clk$TRELLIS_IO_IN': 201.57 MHz (PASS at 125.00 MHz)
    Info: Max frequency for clock                   '$glbnet$clk_62m5': 174.86 MHz (PASS at 62.50 MHz)
    Info: Max frequency for clock                    '$glbnet$clk_125': 144.82 MHz (PASS at 125.00 MHz)

| Clock | Target MHz | Run 3 | Run 4 seed 1 | Run 4 seed 2 |
|---|---|---|---|---|
| clk_125 (syn, eth, link_tx) | 125 | 109.69 FAIL | 146.69 | 144.82 |
| dac_slow_clk | 125 | 143.10 | 176.90 | 124.78 FAIL |
| clk_62m5 (ctrl) | 62.5 | 161.21 | 167.95 | 174.86 |
| rgmii_rx_clk | 125 | 217.49 | 210.00 | 201.57 |
| osc_clk | 38.75 | 374.95 | 357.78 | 321.65 |
| link_rx_clk | 125 | 615.01 | 705.72 | 765.70 |

The worst clk_125 path on seed 1 is now in the bin assembler (6.82 ns,
`engine[1].assembler.part_first` to `engine[0].assembler.readout_frame`,
1.75 ns logic), with 15% to spare. Seed 2 misses dac_slow by 0.08 ns on the
reset of the output stage's control crossing, which was placed at the far
side of the die from its reset synchronizer:

    dac_slow_reset.reset_register (5,17) -> output_stage.control.ctrl_reset_seen (104,32)
      0.40 clk-to-q + 4.81 routing, then two LUTs to the CE of dac_settings
      8.01 ns, 0.94 ns logic, 7.08 ns routing

A reset register next to the crossing, or a floorplan that keeps the output
stage at the left banks, takes that path apart. Neither is in this run.

Not checked: which of the two filter changes, the ROM or `write_last`,
removed the congestion (the ROM is the likely one), hold beyond
nextpnr's own report, which prints hold violations only when it finds one
and printed none, and the routed delays of the clock crossings. The
rotators' MULT18X18D had no pipeline register in this run, so the step inside
those blocks was not timed.
