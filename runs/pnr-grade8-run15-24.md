# Full place and route at grade 8, runs 15 to 24

These runs place and route the RTL mended for a second COMMIT with the sync
on, the generation over a synthesis reset, the DAC snapshot format and
settings written during a reference loss, and each change that a missed
seed then asked for. Every seed ran with the Makefile's `pnr` target
(static placer with the floorplan) on a clean export of the commit named,
four seeds side by side. The netlist fills about 51,700 TRELLIS_COMB (62%),
47,000 TRELLIS_FF (56%), 149 DP16KD and 100 MULT18X18D.

| Run | Commit | RTL change against the run before |
|---|---|---|
| 15 | 1c19057 | the four mends (a55b3d2 before) |
| 16 | fcef8a6 | pins keep ctrl's format while the DAC clock is held; stopped when 17 started |
| 17 | 15b4185 | serial on the commit request |
| 18 | 362654e | packet engine waits in CLASSIFY for ctrl's ready, ICMP length check registered |
| 19 | fc8cefd | turned butterflies register their turn from early markers |
| 20 | c4e89d2 | commit control loads its result bus a clock after the decision |
| 21 | 88408fe | bin bank looks up the touched flag into one flop |
| 22 | b3ccb3d | snapshot sequencing reads its own start flags |
| 23 | 3700935 | one turn flop per half in the turned butterflies |
| 24 | 80d2a5d | packet engine waits in COMMAND_CHECK instead of CLASSIFY |

Achieved MHz of the synthesis clock (eth_clk, which at P=2 also clocks eth
and link_tx), dac_slow and ctrl, against 125, 125 and 62.5. A missed clock
is in bold. rgmii_rx, link_rx and osc met with more margin on every routed
seed, and no routed log names a hold violation.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 15 | 135.83, 139.94, 82.60 | 126.04, 131.96, 77.27 | 128.97, 159.87, 71.95 | **122.38**, 154.15, 67.36 |
| 17 | **119.98**, 133.96, 82.77 | stopped | **115.39**, 144.59, 78.12 | stopped |
| 18 | stopped, 18,191 arcs left after 7,783 s | **103.46**, 146.71, 71.06 | 129.42, 143.04, 82.47 | **120.64**, 142.69, 77.41 |
| 19 | 141.40, 160.13, 65.20 | **123.92**, 153.80, 78.85 | placer stalled | **118.64**, 148.81, 78.11 |
| 20 | 127.10, 143.37, 82.26 | **115.65**, 145.79, 73.52 | 134.03, 141.18, 72.61 | **123.20**, 152.35, 70.04 |
| 21 | 129.58, 143.51, 87.40 | **123.85**, 155.96, 78.51 | 130.19, 156.59, 83.97 | placer stalled |
| 22 | **109.27**, 148.61, 80.09 | stopped | stopped | stopped |
| 23 | stopped | stopped | stopped | stopped |
| 24 | 132.77, 146.93, 71.18 | 125.17, 136.63, 76.27 | 128.21, 151.01, 78.16 | 126.04, 158.38, 72.13 |

"Placer stalled" means that the static placer's annealing refinement logged
nothing after its iteration 5 (run 19) or 1 (run 21) for 56 and 36 minutes,
and the run was stopped. "Stopped" means that a later commit replaced the RTL before the
seed finished. Routing of the finished seeds took 735 to 4,950 s.

## Causes and fixes

Each missed seed failed on a different path of the synthesis clock, and
each path was a route of 2.5 to 5 ns across the die into logic of several
levels or into the enables of a wide register:

| Run, seed | Path | Change |
|---|---|---|
| 15, 4 and 18, 4 | commit control decision_age through the landing decision into the enables of the 41 result bus flops (8.17 and 8.29 ns) | c4e89d2 |
| 17, 1 | packet engine ip_total_length through the classification into the engine state (8.34 ns, a carry chain and seven LUTs) | 362654e |
| 17, 3 and 20, 2 | bin bank hit_second and the second step of the touched lookup into the set/reset of 104 read data flops (8.67 and 8.65 ns) | 88408fe |
| 18, 2 | half commutator marker at (106,92) through the turned butterfly's phase to its adders at (60,35), 5.05 ns of one route (9.67 ns) | fc8cefd |
| 19, 2 and 21, 2 | the turn flop of a turned butterfly into its 36 multiplexer bits and carry chains (8.07 ns) | 3700935 |
| 19, 4 and 20, 4 | snapshot capture sequencing from a start flag that synthesis had merged with the bin assembler's beat_first, 2.55 ns away, then six LUT levels into capture_entries (8.43 and 8.12 ns) | b3ccb3d |
| 22, 1 | packet engine ethernet_ip through the UDP checks into the set/reset of ready_wait (9.15 ns), a path that 362654e had created | 80d2a5d |

    run 20 seed 4: ERROR: Max frequency for clock '$glbnet$eth_clk': 123.20 MHz (FAIL at 125.00 MHz)
      engine[1].assembler.beat_first (47,32) -> 2.55 ns -> capture.tone_start logic (100,31)
      ... running ... -> capture.capture_entries CE, 8.12 ns
    run 22 seed 1: ERROR: Max frequency for clock '$glbnet$eth_clk': 109.27 MHz (FAIL at 125.00 MHz)
      control.engine.ethernet_ip -> control.engine.ready_wait LSR, 9.15 ns

## Run 24

Run 24 on 80d2a5d met every clock on all four seeds, with routing of 862
to 2,118 s per seed, and `flow/check_report.py` passed all four:

    seed 1: Info: Max frequency for clock '$glbnet$eth_clk': 132.77 MHz (PASS at 125.00 MHz)
    seed 2: Info: Max frequency for clock '$glbnet$eth_clk': 125.17 MHz (PASS at 125.00 MHz)
    seed 3: Info: Max frequency for clock '$glbnet$eth_clk': 128.21 MHz (PASS at 125.00 MHz)
    seed 4: Info: Max frequency for clock '$glbnet$eth_clk': 126.04 MHz (PASS at 125.00 MHz)

The worst synthesis-clock paths are now the synthesis reset, one register
fanning out across the die into block RAM addresses of the tone path
(seeds 1 and 3, 7.53 and 7.80 ns), and the snapshot capture sequencing from
its own start flag copy into the enable of capture_entries (seeds 2 and 4,
7.99 and 7.93 ns, six LUT levels). Seed 1, with the largest margin, is now
the Makefile's committed seed, and runs/placement-grade8.png shows its
placement. The margin on seed 2 is 0.1%, so the pass rate per seed cannot
be read from one run.

The ctrl clock's worst paths run from the tracking loop's settings block
RAM into the product registers and from sync_tick into the loop's valid
flags (12.1 to 15.3 ns against 16). dac_slow's worst path is the gray
pointer of the sample FIFO (6.2 to 7.5 ns against 8).
