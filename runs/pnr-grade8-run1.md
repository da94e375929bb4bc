# Full place and route at grade 8, run 1

The first place and route of the whole design, seed 1, static placer, on
the working tree at commit `e69934f` plus the tone path as it then stood,
not yet committed, with the filter still at its earlier fixed scale. The run took
25 minutes. It was made to find the worst paths, and it failed timing in two
clocks.

    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf constraints/comb_top.lpf
      --placer static --seed 1

| Clock | Target MHz | Achieved MHz |
|---|---|---|
| clk_125 (syn, eth, link_tx) | 125 | 119.79 FAIL |
| dac_slow_clk | 125 | 115.81 FAIL |
| clk_62m5 (ctrl) | 62.5 | 159.82 |
| rgmii_rx_clk | 125 | 211.69 |
| osc_clk | 38.75 | 369.69 |
| link_rx_clk | 125 | 701.75 |

| Cell | Used | Available |
|---|---|---|
| TRELLIS_COMB | 31,696 | 83,640 (37%) |
| TRELLIS_FF | 46,746 | 83,640 (55%) |
| DP16KD | 84 | 208 |
| MULT18X18D | 107 | 156 |
| TRELLIS_RAMW | 354 | 10,455 |

Both failing paths end in an inferred MULT18X18D whose operand register sits
far away in the fabric, so a long route adds to the multiplier's 3.07 ns.

    clk_125: tones.rule[0].arithmetic.component[2].weighting
      clk-to-q 0.40, routing 3.81 (72,72) -> (8,58), MULT18X18D 3.07, routing 1.08
      8.35 ns, 3.46 ns logic, 4.89 ns routing
    dac_slow_clk: output_stage.gain_operand[13] -> multiplier[0].scale
      clk-to-q 0.40, routing 4.28 (94,13) -> (4,10), MULT18X18D 3.07, routing 0.89
      8.64 ns, 3.46 ns logic, 5.17 ns routing

Yosys infers MULT18X18D without its input and output registers, so every
multiplier is a 3.07 ns combinational stage between fabric registers. The fix
that follows from this run is to use the block's own input and output
registers (a common multiplier module that instantiates MULT18X18D with
REG_INPUTA_CLK, REG_INPUTB_CLK and REG_OUTPUT_CLK, with a simulation model),
and to give the output stage's gain operand a register next to the left
banks. Neither was done in this run.

Not checked in this run: hold (nextpnr reports setup only), the routed
delays of the clock crossings, other seeds, and a placement picture (the
flow did not yet write the routed JSON; the pnr target now does).
