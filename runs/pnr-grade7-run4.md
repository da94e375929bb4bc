# Place and route of the P=3 build at grade 7, run 4

Run 4 repeats attempt (b) of run 3 (HeAP without the floorplan, no limit per
cell) on the P=3 netlist of commit bcfd8d9 (RTL of 15b4185), whose RTL
differs from run 3's by the commit, generation, snapshot and output-restart
mends, on the current build machine. The netlist has 40,403 LUT4, 10,998
CCU2C, 427 TRELLIS_DPR16X4, 62,192 TRELLIS_FF, 183 DP16KD and 144
MULT18X18D. Two copies ran side by side, one with router1 and one with
router2:

    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --placer heap \
      --placer-heap-cell-placement-timeout 0 --router router1|router2 --seed 1 ...

HeAP legalised the design in 1,700 s both times, against 11,113 s in run 3,
with about the same legal wirelength:

    Info:     at iteration #1, type ALL: wirelen solved = 35257, spread = 2935383, legal = 3457258; time = 682.01s
    Info:     at iteration #16, type ALL: wirelen solved = 475172, spread = 1042694, legal = 1400063; time = 34.87s
    Info: HeAP Placer Time: 1699.68s

The placer's estimates before routing (grade-8 runs have routed 30 to 45%
above them):

| Clock | Target MHz | Placement estimate MHz |
|---|---|---|
| syn_clk | 83.33 | 79.93 |
| eth_clk | 125 | 99.65 |
| dac_slow_clk | 125 | 59.61 |
| ctrl_clk | 62.5 | 48.35 |
| link_rx_clk | 125 | 120.24 |
| rgmii_rx_clk | 125 | 181.26 |

Neither router finished. router1 had 260,176 of 299,679 arcs left after
6,333 s, at 80 to 95 s per 1,000 arcs at the end. router2 went from 136,077
overused wires at its first iteration to 105,494 at the fourth and back up
to 116,019 at the sixth. Both were stopped to give the cores to the grade-8
runs. Grade 7 therefore still has no routed figure. The placement is no longer
the obstacle, but the routing of this congested placement is.
