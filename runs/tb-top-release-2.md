# Top-level release run 2

The same set as run 1 (every system scenario, every domain's reset alone in
tracking.scn and the three snapshot points, at P=2 and at P=3), plus the
Ethernet-only scenarios basic, bins and comb at both P, on a clean export of
commit 19f189b. That commit holds the smaller inverse FFT, tone path and
filter, the registered frame-number enable and the bin assembler's new
read-out start. Each item ran with its make target (`tb-top-case-NAME`,
`tb-top-reset-DOMAIN`, `tb-top-snapshots`, `tb-top-scenario`) and
`TB_TOP_P=2` or `3`, five at a time.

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

    PASS tb-top-system-check P=3: 46591 DAC words compared, 0 differ, 200975 before the first non-zero word, 1195 not compared, 0 checked for mute
    PASS tb-top-scenario P=3: 4567 checks passed, 0 failed, case comb, 210431 words compared, 0 mismatches, frame shift 0
    PASS tb-top-system-check P=3: 146431 DAC words compared, 0 differ, 200975 before the first non-zero word, 1195 not compared, 0 checked for mute

Not run here: coverage, the four-state run of the whole top level and the
netlist smoke test, which are still open.
