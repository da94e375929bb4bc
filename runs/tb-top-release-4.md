# Top-level release run 4

The 46 runs of release run 3, the four top-level tests of the defects
mended since (`tb-top-commit-replace`, `tb-top-snapshot-offset`,
`tb-top-restart-generation`, `tb-top-loss-settings`), the six directed
tests of each domain's reset (`tb-top-first-clock`,
`tb-top-first-clock-ctrl`, `tb-top-link-cut`, `tb-top-ctrl-block`,
`tb-top-syn-landing`, `tb-top-osc-restart`) and the register test, each at
P=2 and at P=3, on a clean export of commit 80d2a5d. Its RTL is a55b3d2
with a second COMMIT replacing the first with the sync on, the generation
kept over a synthesis reset with a serial on the commit request, the DAC
snapshot taken after the format bit, the output stage held until ctrl's
settings arrive after a restart, the packet engine waiting for ctrl's
ready, and the timing changes of full runs 18 to 24 (turned butterflies,
commit control result bus, bin bank read clear, snapshot start flags). The
simulator is built with `--assert`. Each item ran with its make target and
`TB_TOP_P=2` or `3`, four at a time, and the whole run took about five
minutes on the 15-core machine. The same 68 runs also passed on each RTL
commit between 362654e and 80d2a5d (fc8cefd, c4e89d2, 88408fe, b3ccb3d,
3700935), and the first 54 on bcfd8d9 (RTL of 15b4185).

All 68 runs passed:

    PASS case P=2 far_retune
    PASS case P=2 link_down
    PASS case P=2 link_errors
    PASS case P=2 refloss
    PASS case P=2 refloss_cutoff
    PASS case P=2 single_tone
    PASS case P=2 top_link_line
    PASS case P=2 tracking
    PASS case P=2 tracking_comb
    PASS case P=2 two_frames
    PASS case P=2 window_phase
    PASS case P=3 far_retune
    PASS case P=3 link_down
    PASS case P=3 link_errors
    PASS case P=3 refloss
    PASS case P=3 refloss_cutoff
    PASS case P=3 single_tone
    PASS case P=3 top_link_line
    PASS case P=3 tracking
    PASS case P=3 tracking_comb
    PASS case P=3 two_frames
    PASS case P=3 window_phase
    PASS reset P=2 ctrl@51850:64
    PASS reset P=2 dac_slow@51850:64
    PASS reset P=2 eth@51850:64
    PASS reset P=2 link_rx@51850:64
    PASS reset P=2 link_tx@52400:32
    PASS reset P=2 osc@51850:64
    PASS reset P=2 rgmii_rx@51850:64
    PASS reset P=2 syn@51850:64
    PASS reset P=3 ctrl@51850:64
    PASS reset P=3 dac_slow@51850:64
    PASS reset P=3 eth@51850:64
    PASS reset P=3 link_rx@51850:64
    PASS reset P=3 link_tx@52400:32
    PASS reset P=3 osc@51850:64
    PASS reset P=3 rgmii_rx@51850:64
    PASS reset P=3 syn@51850:64
    PASS scenario P=2 basic
    PASS scenario P=2 bins
    PASS scenario P=2 comb
    PASS scenario P=3 basic
    PASS scenario P=3 bins
    PASS scenario P=3 comb
    PASS snap P=2 x
    PASS snap P=3 x
    PASS target P=2 tb-top-commit-replace
    PASS target P=2 tb-top-ctrl-block
    PASS target P=2 tb-top-first-clock
    PASS target P=2 tb-top-first-clock-ctrl
    PASS target P=2 tb-top-link-cut
    PASS target P=2 tb-top-loss-settings
    PASS target P=2 tb-top-osc-restart
    PASS target P=2 tb-top-regs
    PASS target P=2 tb-top-restart-generation
    PASS target P=2 tb-top-snapshot-offset
    PASS target P=2 tb-top-syn-landing
    PASS target P=3 tb-top-commit-replace
    PASS target P=3 tb-top-ctrl-block
    PASS target P=3 tb-top-first-clock
    PASS target P=3 tb-top-first-clock-ctrl
    PASS target P=3 tb-top-link-cut
    PASS target P=3 tb-top-loss-settings
    PASS target P=3 tb-top-osc-restart
    PASS target P=3 tb-top-regs
    PASS target P=3 tb-top-restart-generation
    PASS target P=3 tb-top-snapshot-offset
    PASS target P=3 tb-top-syn-landing

On the RTL of a55b3d2 the four new tests fail at both P, as recorded in
the commit that added them: the second COMMIT landed a flux-ramp period
after the first with the generation two higher, the generations after a
loss read 1, 2, 1 or 1, 1, 2 or 1, 2, 2 instead of 1, 2, 3, the DAC
snapshot's entries had bit 13 inverted in offset binary, and 28 to 54 words
after the restart carried the old format or pattern. Lines from those runs
at P=2:

    FAIL tb-top-system-check: COMMIT_STATUS generation 3, expected 2 after 2 landings from generation 0
    FAIL tb-top-system-check: 6156 of 18431 DAC words differ from the model
    FAIL commit B of placement 0 (stop -4.0 frames from fb, reset 27 ns later and before its superframe): generation 1, expected 2
    FAIL tb-top-system-check: snapshot_0.txt: its DAC entries appear nowhere in the model's words (entry 0 reads I 0x3679 Q 0x3609)
    FAIL format written to two's complement during the loss: 54 of 987 words latched after the DAC clock restarted are not two's complement mid-scale

The register test passed with 388 checks at each P, and on the export of
bcfd8d9 `make tb-top-link` passed (4 runs of 2 cases, each also failing on
its two faults).

`tb-top-first-clock-ctrl` failed on the RTL of bcfd8d9, which answered a
read classified one or two eth clocks after ctrl's first clock out of reset
with status 4:

    FAIL ctrl: a read classified 1 eth clocks after the release gets status 4 with 0 words
    FAIL tb-top-first-clock-ctrl P=2: 62 checks, 3 failed, placements in the first clock: ctrl 2 (first served at 3 eth clocks)

The reset runs of tracking.scn are those of release run 3, one pulse
between link frames. The directed reset tests and their limits are
described in tb/top/README.md (Domain reset tests).

Not run here: coverage, the netlist smoke test and a four-state run of the
whole top level (README, Open).
