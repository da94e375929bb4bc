# Place and route of the P=3 build at grade 7, run 3: first legal placement

Run 3 takes the P=3 netlist of commit 80f03d2 (69,609 TRELLIS_COMB, 83%;
62,115 TRELLIS_FF, 74%; 183 of 208 DP16KD; 144 of 156 MULT18X18D) and
places it three ways, each on one core beside the grade-8 runs:

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 ...
      (a) --pre-place flow/floorplan.py --placer heap --placer-heap-cell-placement-timeout 0
      (b) --placer heap --placer-heap-cell-placement-timeout 0
      (c) --pre-place flow/floorplan.py --placer static        (make pnr-grade7)

Run 2's HeAP attempt with the floorplan had stopped at once, and the one
without it had been stopped after 15 minutes with no iteration logged.
Both were given no limit per cell this time.

| Attempt | Result |
|---|---|
| (a) HeAP, floorplan | stopped at once: `ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.` |
| (b) HeAP, no floorplan | legal placement: 22 iterations in 11,113 s, then 889 s of annealing refinement; routing started |
| (c) static, floorplan | `Strict legalising 72188 cells...` for 127 minutes, then stopped |

Attempt (a) ends on HeAP's overall bound on legalisation attempts (eight per
cell in the design), which the per-cell option does not lift. Attempt (b)
is the first legal placement of the P=3 build. Its first iteration took
2,660 s to legalise, and the strict legaliser took 10,839 s of the 11,113 s
in all. The legal wirelength went from 3.64 million at the first iteration
to 1.43 million, about twice that of a P=2 placement:

    Info:     at iteration #1, type ALL: wirelen solved = 33550, spread = 3044782, legal = 3638499; time = 2659.95s
    Info:     at iteration #22, type ALL: wirelen solved = 724316, spread = 1222397, legal = 1476538; time = 157.07s
    Info: HeAP Placer Time: 11112.54s

The placer's own timing estimate before routing, which on grade-8 runs has
come out 30 to 45% below the routed figure:

| Clock | Target MHz | Placement estimate MHz |
|---|---|---|
| syn_clk | 83.33 | 64.23 |
| eth_clk | 125 | 80.46 |
| dac_slow_clk | 125 | 58.86 |
| ctrl_clk | 62.5 | 41.83 |
| rgmii_rx_clk | 125 | 82.20 |
| link_rx_clk | 125 | 125.68 |
| osc_clk | 38.75 | 91.93 |

Without the floorplan the output stage is not held by the DAC banks, so the
dac_slow estimate is not comparable with the grade-8 runs.

The landed RTL, a55b3d2, adds a few registers to this netlist. Its P=3
synthesis (the grade-7 synthesis stage of `make pnr-grade7`) gives 144
MULT18X18D, 183 DP16KD, 40,294 LUT4, 10,985 CCU2C, 427 TRELLIS_DPR16X4
(64,826 LUT sites, 77.5%) and 62,157 TRELLIS_FF (74.3%), so the figures
above still describe it.

Routing of attempt (b) started on 299,270 arcs after about 3.4 hours of
placement and was stopped after 6,340 s with 259,287 arcs left, spending
60 to 150 s on each batch of 1,000 arcs. At that pace it needs many hours
more than a working session gives, so grade 7 still has no routed clock
figure.

Three different attempts at the grade-7 place and route are now on record:
the static placer on four netlists (runs 1 to 3), the annealing placer
(run 2) and HeAP with and without the floorplan (runs 2 and 3). The best
result is this run's legal placement with its estimates above. The limit
is the fill, 83% of the logic cells, at which nextpnr's strict legalisers
take hours and the routing demand is about twice that of P=2.

Not checked: any routed clock figure, hold, the routed crossing delays and
the bitstream at grade 7.
