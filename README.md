# eatontown-synth

Production FPGA image of a 128-tone, 250 MS/s comb synthesizer for microwave
SQUID multiplexer readout, on an LFE5U-85F in CABGA554. Tones are computed
once per frame of a 256-bin, twice-oversampled polyphase synthesis bank,
placed in their bins, transformed by a 256-point inverse FFT and filtered by a
1535-tap polyphase filter into a dual 14-bit I/Q DAC. All RTL is
SystemVerilog, and every DAC word is checked against an integer Python model
of our own.

| Document | Contents |
|---|---|
| doc/specification.rst | the design: arithmetic, tone control, tracking, link, clocks, resets, crossings |
| doc/interface.rst | ports and pins, register map, UDP register protocol |
| doc/design_review.rst | review findings, fixes and the checks that cover them |
| doc/model.rst | the reference model, scenario format and golden vectors |
| doc/formal.rst | the Murphi models of the commit protocol and the bin pipeline |
| runs/ | records of the runs that decided something |

## Build and test

The test command, which CI runs from `.ci/run`:

    make ci

It runs nine groups of checks side by side: the pin-plan check, the ECP5
simulation-model and clocking tests, Verilator lint at P=2 and P=3, the
model's unit tests, the flow's report and netlist checks on good and bad
inputs and the clock and reset test; the unit testbenches (tone
path with its offsets, bin assembler, inverse FFT, polyphase filter, output
stage at P=2 and P=3, link, tracking unit, snapshot unit, single-tone
generator); the top-level register test over UDP, the scenario test on
`tests/cases/basic.scn` and the demodulator model against `model/link.py`;
the system test at P=2 (link, sync and every DAC and outbound word) on
tracking, link_errors, link_down, far_retune, window_phase, refloss,
single_tone, top_link_line and two_frames, the three snapshot points, a DAC
snapshot in offset binary, a second COMMIT in the copy and in the wait of
the one before, and tracking.scn with each domain's reset; two directed
tests around a reference loss (the generation across a restart, output
settings written during the loss); synthesis with `synth_ecp5`, the check that
each engine keeps its own frame markers, and the pack with nextpnr; and
the planted-fault check of `mutations/table.tsv`. It needs yosys (with
`read_slang`), nextpnr-ecp5, ecppack, Verilator 5, Icarus Verilog and Python
3 with NumPy. Stage outputs go to `build/`, and a stage is redone when the
content of its inputs changes.

Outside CI:

| Target | What it runs |
|---|---|
| `make release` | every full-size run: lint, synthesis at P=2 and P=3, pack, each unit out of context at 166 MHz, place and route at grade 8 on four seeds |
| `make pnr` | place and route at grade 8 on the committed seed with the floorplan, and a placement picture |
| `make pnr-grade7` | synthesis at P=3 and place and route at grade 7 |
| `make resource-table` | per-unit MULT18X18D, DP16KD, LUT and flip-flop counts at P=2 and P=3 |
| `make tb-top-release` | every system scenario at P=2 and P=3, each domain's reset alone, the three snapshot points |
| `make tb-top-system CASE=tests/cases/NAME.scn TB_TOP_P=2` | one scenario with link, sync, reference loss, resets and snapshots through the top level |
| `make tb-top-scenario CASE=tests/cases/NAME.scn TB_TOP_P=2` | one scenario over Ethernet only |
| `make measure` | the model's measurements against their bars (`model/measure/`) |
| `make model` | the Murphi models (needs the Debian package rumur) |

## Status

Each figure below names the record in `runs/` or the run that made it, and
each record names the commit it was run on. The RTL of this tree is that of
commit 80d2a5d. The top-level release results (every system scenario, every
domain's reset, the snapshot points, the Ethernet scenarios and the directed
tests, at P=2 and P=3) were run on this RTL (runs/tb-top-release-4.md), and
the full place-and-route runs are recorded in runs/pnr-grade8-run15-24.md.
CI passed on a clean clone of commit e6ab620 with an empty HOME (42
checks, no failure, 7.8 minutes); later commits change the README only.

### Met

- Timing at grade 8 for the whole design: full run 24 on 80d2a5d met every
  clock on all four seeds (synthesis clock 132.77, 125.17, 128.21 and
  126.04 MHz against 125, dac_slow 136.63 to 158.38, ctrl 71.18 to 78.16
  against 62.5, rgmii_rx, link_rx and osc with more margin), with no hold
  violation in nextpnr's report (runs/pnr-grade8-run15-24.md, placement in
  runs/placement-grade8.png). Seed 1, with the largest margin, is the
  Makefile's committed seed.
- Every unit of the specification is built and in the top level: tone path
  with loop offsets, bin assemblers, inverse FFTs, polyphase filter, output
  stage with the single-tone generator and mute, demodulator link in both
  directions, tracking unit (sync window, commit events, loop engine,
  freeze, restart), snapshot unit, reference monitor, clocking with the DAC
  gearing start-up, and the Ethernet control plane.
- Top-level scenarios over Ethernet: every DAC word of `basic.scn`,
  `bins.scn` and `comb.scn` equals the model's at P=2 and P=3 (comb: 210,431
  words, a 128-tone comb with corrections, steps, crossings, far retunes and
  a whole-table commit).
- Top-level system scenarios with the demodulator model on the link pins and
  the flux-ramp sync: every DAC word and every outbound link word equals the
  model's in tracking.scn, tracking_comb.scn (a tracked 128-tone comb with
  crossings, a host commit on a fading tone and one on a crossing tone),
  link_errors.scn, link_down.scn, far_retune.scn, window_phase.scn,
  refloss.scn, refloss_cutoff.scn, single_tone.scn, top_link_line.scn and
  two_frames.scn, at P=2 and P=3 (`make tb-top-release` items,
  runs/tb-top-release-4.md).
- Each domain's reset alone inside traffic that it cuts, judged by the
  specification's Resets table at the pins and registers, at P=2 and P=3
  (tb/top/README.md, Domain reset tests): a link_tx reset cutting an
  outbound frame, a link_rx reset closing an open inbound frame, a ctrl
  reset during a register block (status 4, registers, shadow table and the
  output's gain and format back to their reset values), a syn reset around
  a commit's landing superframe (undone or kept, generation and COMMIT_FRAME)
  and an osc reset (restart at the next sync). A transfer is placed at the
  first clock out of reset at the ports of rgmii_rx, eth, ctrl, syn,
  link_tx, dac_slow and link_rx. What these tests leave out is listed under
  Open.
- A second COMMIT with the sync enabled replaces the first (in its copy and
  in its wait), the generation counts every commit across a restart, a DAC
  snapshot equals the pin words in offset binary, and output settings
  written during a reference loss hold from the first word the DAC latches
  (`tb-top-commit-replace`, `tb-top-restart-generation`,
  `tb-top-snapshot-offset`, `tb-top-loss-settings`, at P=2 and P=3,
  runs/tb-top-release-4.md).
- Snapshots at the tone, bin and DAC points read over UDP equal the model's
  values at P=2 and P=3.
- Commit-to-DAC latency measured on the top-level testbench: 7.74 us at
  P=2 and 10.29 us at P=3 (specification, Latency).
- Register test over UDP, ARP and ICMP echo, every error status (388
  checks at P=2 and P=3).
- Unit testbenches, each written from the specification apart from the
  unit's RTL, pass: tone path and its offsets at P=2 and P=3, bin assembler,
  inverse FFT, polyphase filter, output stage at P=2 and P=3, link receive
  and transmit, tracking unit, snapshot unit, single-tone generator.
- Model bars (runs/model-measurements-2.md): spurs at other tones'
  frequencies in every case (worst -60.5 dBc against -60), crossing transient
  -49.9 dBc (bar -40), placement error 0.032 Hz (bar 0.1 Hz), correction step
  0.0056 degree per LSB and monotonic, phase continuity for eight of nine
  retune kinds, no internal wrap for any register contents.
- The P=3 build fits the device's multipliers and block RAMs with the
  tracking loops counted: 144 of 156 MULT18X18D and 183 of 208 DP16KD, with
  64,826 LUT sites (77.5%) and 62,157 flip-flops (74.3%) on a55b3d2
  (runs/pnr-grade7-run3.md), after the inverse FFT, tone path and filter
  were made smaller (runs/resources-p2-p3.md).
- Out of context at grade 8 every synthesis unit keeps its third of margin
  over 125 MHz: tone path 183.0 MHz, bin assembler 180.2, inverse FFT 189.3
  and polyphase filter 175.5 against 166, and at grade 7 each of them
  reaches 143.2 MHz or more against 111 (runs/ooc-grade8-run5.md, commit
  f3a2ea6). The link's cores reached 191 to 215 MHz and the single-tone
  generator 166.9.
- The congestion that stopped the registered-multiplier run was traced to
  the filter's coefficient ROM and fixed; on the design before the new units
  seed 1 then met every clock at grade 8 (clk_125 146.7 MHz,
  runs/pnr-grade8-run4.md).
- Murphi models of the commit protocol and the bin pipeline find no error and
  catch eleven planted faults, among them a generation cleared by a syn
  reset, a finished request landing again and an answer without the
  request serial (doc/formal.rst).

### Open

Known issues, each with its reason:

1. Timing at grade 8 is met with little margin: 0.1 to 6% on the
   synthesis clock across the four seeds of run 24, and over runs 15 to 23
   about half of the routed seeds missed (runs/pnr-grade8-run15-24.md).
   Each missed seed failed on a different path of the synthesis clock, a
   route of 2.5 to 5 ns across the die into several logic levels or into
   the enables of a wide register (commit control result bus, packet
   engine classification, bin bank read clear, turned butterflies of the
   inverse FFT, snapshot capture sequencing), and each was moved onto a
   register by the commit named in the record. The worst paths of run 24
   are the synthesis reset, one register fanning out across the die into
   block RAM addresses, and the snapshot capture sequencing's six LUT levels
   into the enable of capture_entries, so a reset register per unit and a
   registered enable there are the next changes. Some placements stall:
   the static placer's annealing refinement logged nothing for 56 and 36
   minutes on seed 3 of run 19 and seed 4 of run 21, and both were stopped.
   Hold is read only from nextpnr's own report, which names a hold violation
   only when it finds one (flow-test shows that such a line fails the
   check).
2. The P=3 build has no routed figure at grade 7. It fits the multipliers
   (144 of 156) and block RAMs (183 of 208) with the tracking loops counted,
   at 83% of the logic cells and 74% of the flip-flops after the inverse
   FFT, tone path and filter were made smaller with every output word
   unchanged (runs/resources-p2-p3.md). nextpnr's static placer never
   finished its final legalisation of that netlist (runs of up to 141
   minutes), and the annealing placer did not bring the wirelength down to
   a routable figure (runs/pnr-grade7-run1.md, runs/pnr-grade7-run2.md).
   HeAP without the floorplan and with no per-cell limit legalised it in
   11,113 s, the first legal placement of the P=3 build, at about twice the
   wirelength of a P=2 placement, with placement estimates of 64.2 MHz for
   the 83.33 MHz synthesis clock and 41.8 MHz for ctrl
   (runs/pnr-grade7-run3.md). Its routing of 299,270 arcs was far from done
   when it was stopped. On the current build machine the same HeAP run
   placed the netlist of bcfd8d9 in 1,700 s with estimates of 79.9 MHz for
   the synthesis clock and 48.4 MHz for ctrl, but neither router1 (260,176
   of 299,679 arcs left after 6,333 s) nor router2 (overuse rising again
   after its fourth iteration) came near the end (runs/pnr-grade7-run4.md),
   so the grade-7 timing is still unknown. The next steps are a floorplan
   that HeAP accepts at this fill and fewer logic cells (the tone path's
   interpolation products on CCU2C, about 1,300 LUT sites), so that the
   placement becomes routable.
3. Phase error of tones in a loud, repeating comb misses the 0.01 degree bar:
   0.030 degree for a 128-tone comb on bin centres, up to 0.025 degree for a
   quiet tone among loud ones, and 0.0175 degree after a commit of a 128-tone
   table (runs/model-measurements-2.md). runs/phase-floor.md measures the
   floor: rounding ideal tones to the 14-bit DAC words costs at most 0.0026
   degree, so the DAC is not the limit; the filter bank's images at -85 dB
   (two bins apart) alone give 0.020 to 0.024 degree on the comb and the quiet
   tone, and the 18-bit inverse FFT input adds the rest (0.031 degree for the
   full comb rounded there only). Three attempts are recorded (fixed shift,
   block floating point, dithered read-out). The next step would be a
   prototype with images below about -93 dB and 20-bit FFT data, which costs
   two multipliers per product.
4. An error word does not take effect within one flux-ramp frame at 125 kHz.
   At the tone stage the commit lands 7.74 to 8.24 us after the CRC, and at
   the DAC, where the demodulator's window lies, about 15.5 us after it, with
   a floor of about 10.4 us (validation, the 161-clock guard and the measured
   7.74 us commit-to-DAC latency) whatever the sync phase (specification,
   Latency; review rows 5 and 19). Loop updates as the words arrive and the
   measured guard are built; what remains is set by the filter's settling
   and its latency.
5. Faults from the third review that are open (doc/design_review.rst, rows
   18 to 28): a host step and an offset step in one frame can add to 1/16
   bin; a window shorter than 354 clocks is raised to it; the two ECLKSYNCB
   cells can start one edge-clock period apart after a restart; a ctrl reset
   returns the output to full gain in comb mode; a stopped PLL output leaves
   the last DAC word on the pins; a far retune learned just after a
   validation drops that validated table; resets of one side of some
   crossings; and an event that carries a host table is not voided by a
   restart.
6. The commit-to-DAC latency differs between the grades (7.74 us at P=2,
   10.29 us at P=3, measured on the top-level testbench), so SYNC_DELAY must
   be set per grade. At 125 kHz SYNC_DELAY must stay at or below 145 clocks
   with the shortest window.
7. Release items not done: the routed
   delays of the clock crossings (the P=3 frame count now starts on the
   falling ctrl edge, an 8 ns path), interface timing budgets for the DAC,
   link and RGMII, 90% line coverage, the smoke test on the synthesized
   netlist, and a four-state run of the whole top level (the link, tracking,
   snapshot, single-tone and tone benches run in Icarus on their own).
8. Resources against the plan's estimates at P=2: 149 EBR and 100
   MULT18X18D against 132 and 88, and 48,078 LUT sites and 46,922
   flip-flops (runs/resources-p2-p3.md). The tracking unit takes 3,972 LUT
   sites against 2,400 LUTs, and Ethernet, registers and snapshots 7,213
   against 5,800.
9. Parts of the reset requirement without a check. The domain reset tests
   run with the sync off and without the tracking loops, so nothing checks
   that the loops take nothing from an inbound frame that a link_rx reset
   closes, or that a ctrl reset clears every loop and its run flags. No
   ctrl or syn reset is placed inside a snapshot capture. The forced
   dac_slow reset of the tests does not run the gearing start-up, which
   only the reference-loss runs and the clocking test run, and the clip
   counter's clear by that reset has no check. The eth, ctrl and dac_slow
   ports cannot carry a transfer in their first clock out of reset, because
   the sender holds it while it sees the reset, so the first clock is aimed
   at the MAC input and at the register write there. An osc reset has no
   transfer placed at its first clock, and the PLL model drops its lock as
   soon as the reference stops, so the reference monitor's detection after
   64 osc clocks never starts a restart at the top level. The reset runs of
   tracking.scn compare DAC and outbound words with the model only where
   the model follows the reset, that is not after a syn, ctrl or osc reset.
10. The commit request carries a one-bit serial that tells a request which
   syn has already made permanent from the next one. A sequence of two syn
   resets and a ctrl reset, each with the syn clock stopped until ctrl has
   moved on, would let a request be answered with an older result. No run
   of the commit model covers it (doc/formal.rst, point 6).
