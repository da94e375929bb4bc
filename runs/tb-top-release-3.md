# Top-level release run 3

The same 46 runs as release run 2 (every system scenario, every domain's
reset alone in tracking.scn, the three snapshot points and the Ethernet
scenarios basic, bins and comb, each at P=2 and at P=3), on a clean export
of commit 525e228, whose RTL is that of a55b3d2: run 2's tree with the link
buffer's store enable off the reset, the snapshot DAC crossing tested in
gray code and the inverse FFT's rotation position registered. Each item ran
with its make target (`tb-top-case-NAME`, `tb-top-reset-DOMAIN`,
`tb-top-snapshots`, `tb-top-scenario`) and `TB_TOP_P=2` or `3`, three at a
time.

All 46 runs passed:

    PASS tb-top-case-far_retune TB_TOP_P=2
    PASS tb-top-case-far_retune TB_TOP_P=3
    PASS tb-top-case-link_down TB_TOP_P=2
    PASS tb-top-case-link_down TB_TOP_P=3
    PASS tb-top-case-link_errors TB_TOP_P=2
    PASS tb-top-case-link_errors TB_TOP_P=3
    PASS tb-top-case-refloss TB_TOP_P=2
    PASS tb-top-case-refloss TB_TOP_P=3
    PASS tb-top-case-refloss_cutoff TB_TOP_P=2
    PASS tb-top-case-refloss_cutoff TB_TOP_P=3
    PASS tb-top-case-single_tone TB_TOP_P=2
    PASS tb-top-case-single_tone TB_TOP_P=3
    PASS tb-top-case-top_link_line TB_TOP_P=2
    PASS tb-top-case-top_link_line TB_TOP_P=3
    PASS tb-top-case-tracking TB_TOP_P=2
    PASS tb-top-case-tracking TB_TOP_P=3
    PASS tb-top-case-tracking_comb TB_TOP_P=2
    PASS tb-top-case-tracking_comb TB_TOP_P=3
    PASS tb-top-case-two_frames TB_TOP_P=2
    PASS tb-top-case-two_frames TB_TOP_P=3
    PASS tb-top-case-window_phase TB_TOP_P=2
    PASS tb-top-case-window_phase TB_TOP_P=3
    PASS tb-top-reset-ctrl TB_TOP_P=2
    PASS tb-top-reset-ctrl TB_TOP_P=3
    PASS tb-top-reset-dac_slow TB_TOP_P=2
    PASS tb-top-reset-dac_slow TB_TOP_P=3
    PASS tb-top-reset-eth TB_TOP_P=2
    PASS tb-top-reset-eth TB_TOP_P=3
    PASS tb-top-reset-link_rx TB_TOP_P=2
    PASS tb-top-reset-link_rx TB_TOP_P=3
    PASS tb-top-reset-link_tx TB_TOP_P=2
    PASS tb-top-reset-link_tx TB_TOP_P=3
    PASS tb-top-reset-osc TB_TOP_P=2
    PASS tb-top-reset-osc TB_TOP_P=3
    PASS tb-top-reset-rgmii_rx TB_TOP_P=2
    PASS tb-top-reset-rgmii_rx TB_TOP_P=3
    PASS tb-top-reset-syn TB_TOP_P=2
    PASS tb-top-reset-syn TB_TOP_P=3
    PASS tb-top-scenario CASE=tests/cases/basic.scn TB_TOP_P=2
    PASS tb-top-scenario CASE=tests/cases/basic.scn TB_TOP_P=3
    PASS tb-top-scenario CASE=tests/cases/bins.scn TB_TOP_P=2
    PASS tb-top-scenario CASE=tests/cases/bins.scn TB_TOP_P=3
    PASS tb-top-scenario CASE=tests/cases/comb.scn TB_TOP_P=2
    PASS tb-top-scenario CASE=tests/cases/comb.scn TB_TOP_P=3
    PASS tb-top-snapshots TB_TOP_P=2
    PASS tb-top-snapshots TB_TOP_P=3

Result lines at P=3 of tracking_comb, comb and top_snapshots, in that order:

    PASS tb-top-system-check P=3: 46591 DAC words compared, 0 differ, 200975 before the first non-zero word, 1195 not compared, 0 checked for mute, 1 clock stretches realigned by [0], 0 snapshots, 0 failures
    PASS tb-top-scenario P=3: 4567 checks passed, 0 failed, case comb, 210431 words compared, 0 mismatches, frame shift 0
    PASS tb-top-system-check P=3: 146431 DAC words compared, 0 differ, 200975 before the first non-zero word, 1195 not compared, 0 checked for mute, 1 clock stretches realigned by [0], 3 snapshots, 0 failures

The same set also passed on cfef02c (the turned butterflies registered),
which is not this tree's RTL.

Not run here: coverage, the four-state run of the whole top level and the
netlist smoke test, which are still open.
