# Full place and route at grade 8, run 3

Run 3 checked the commutator fix of the inverse FFT in the full device:
seed 1, static placer, on commit `9ca1d4a` in a clean clone, before the
multipliers were moved onto their own registers. The detour of run 2 is
gone, and the next limit is a filter multiplier placed far from its operand
register.

| Clock | Target MHz | Run 2 | Run 3 |
|---|---|---|---|
| clk_125 (syn, eth, link_tx) | 125 | 111.62 FAIL | 109.69 FAIL |
| dac_slow_clk | 125 | 136.41 | 143.10 |
| clk_62m5 (ctrl) | 62.5 | 169.81 | 161.21 |
| rgmii_rx_clk | 125 | 224.11 | 217.49 |
| osc_clk | 38.75 | 351.62 | 374.95 |
| link_rx_clk | 125 | 734.21 | 615.01 |

Cells: 37,433 TRELLIS_COMB, 49,262 TRELLIS_FF, 84 DP16KD, 111 MULT18X18D.

    filter.lane[1].sum_im.multiplier[6]
      coefficient_operand (31,35) -> MULT18X18D (87,34) -> product (30,35)
      0.40 + 2.90 routing + 3.07 + 2.76 routing = 9.12 ns

The multipliers near the filter's logic are taken, so this one sits 56
columns away, and with no register inside the block both routes and its
3.07 ns fall in one clock. That is what the change to the blocks' own
registers (runs/ooc-grade8-run3.md) addresses, because the routes then end
and start at registers inside the block.

Not checked: hold, other seeds, the routed delays of the clock crossings.
