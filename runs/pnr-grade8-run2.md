# Full place and route at grade 8, run 2

The second full run, seed 1, static placer, on commit `6d0660d`: the whole
comb path in block floating point, the tone path and control plane
committed, and the output stage reworked. It took about 25 minutes and
failed timing in one clock. `runs/placement-grade8.png` is its placement
(red tone path, orange and yellow bin assemblers, blue inverse FFTs, green
filter, purple output stage, grey control plane).

| Clock | Target MHz | Run 1 | Run 2 |
|---|---|---|---|
| clk_125 (syn, eth, link_tx) | 125 | 119.79 FAIL | 111.62 FAIL |
| dac_slow_clk | 125 | 115.81 FAIL | 136.41 |
| clk_62m5 (ctrl) | 62.5 | 159.82 | 169.81 |
| rgmii_rx_clk | 125 | 211.69 | 224.11 |
| osc_clk | 38.75 | 369.69 | 351.62 |
| link_rx_clk | 125 | 701.75 | 734.21 |

| Cell | Run 1 | Run 2 | Available |
|---|---|---|---|
| TRELLIS_COMB | 31,696 | 37,451 | 83,640 |
| TRELLIS_FF | 46,746 | 49,214 | 83,640 |
| DP16KD | 84 | 84 | 208 |
| MULT18X18D | 107 | 111 | 156 |

The output stage now meets its clock: its gain operands are registered next
to each multiplier. The worst clk_125 path is no longer a multiplier but a
small frame-position counter in a commutator of the inverse FFT of engine 0,
whose logic was placed 40 columns away from its registers, so 8 ns of its
8.96 ns is routing.

    engine[0].transform.radix4[1].quarter.quarter_commutator
      first (76,24) -> markers.first_line LUT -> (113,66) position.count LUT
      -> (78,27) count carry -> count register
      0.94 ns logic, 8.02 ns routing

The out-of-context runs of the same commit (runs/ooc-grade8-run2.md) put the
inverse FFT at 165.2 MHz and the filter at 160.5 MHz, both limited by
multipliers without their own registers, so those paths come next once the
placement detour is gone. Neither fix was tried in this run.

Not checked: hold, other seeds, the routed delays of the clock crossings.
