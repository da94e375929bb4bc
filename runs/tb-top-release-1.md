# Top-level release run 1

`make tb-top-release` runs every system scenario, every domain's reset alone
and the three snapshot points through the top-level testbench at P=2 and
P=3, comparing every DAC word and every outbound link frame with the model.
We ran its items side by side on a clean export of commit b9c9227, with the
same make targets and options as the release recipe, and tracking_comb.scn
and refloss_cutoff.scn as they now stand in its list.

All 38 runs passed. The result lines, one per run:

    PASS tb-top-system system_far_retune P=2
    PASS tb-top-system system_link_down P=2
    PASS tb-top-system system_link_errors P=2
    PASS tb-top-system system_refloss P=2
    PASS tb-top-system system_refloss_cutoff P=2
    PASS tb-top-system system_single_tone P=2
    PASS tb-top-system system_top_link_line P=2
    PASS tb-top-system system_tracking P=2
    PASS tb-top-system system_tracking_comb P=2
    PASS tb-top-system system_window_phase P=2
    PASS tb-top-system system_far_retune P=3
    PASS tb-top-system system_link_down P=3
    PASS tb-top-system system_link_errors P=3
    PASS tb-top-system system_refloss P=3
    PASS tb-top-system system_refloss_cutoff P=3
    PASS tb-top-system system_single_tone P=3
    PASS tb-top-system system_top_link_line P=3
    PASS tb-top-system system_tracking P=3
    PASS tb-top-system system_tracking_comb P=3
    PASS tb-top-system system_window_phase P=3
    PASS tb-top-system system_tracking_reset_ctrl P=2
    PASS tb-top-system system_tracking_reset_dac_slow P=2
    PASS tb-top-system system_tracking_reset_eth P=2
    PASS tb-top-system system_tracking_reset_link_rx P=2
    PASS tb-top-system system_tracking_reset_link_tx P=2
    PASS tb-top-system system_tracking_reset_osc P=2
    PASS tb-top-system system_tracking_reset_rgmii_rx P=2
    PASS tb-top-system system_tracking_reset_syn P=2
    PASS tb-top-system system_top_snapshots P=2
    PASS tb-top-system system_tracking_reset_ctrl P=3
    PASS tb-top-system system_tracking_reset_dac_slow P=3
    PASS tb-top-system system_tracking_reset_eth P=3
    PASS tb-top-system system_tracking_reset_link_rx P=3
    PASS tb-top-system system_tracking_reset_link_tx P=3
    PASS tb-top-system system_tracking_reset_osc P=3
    PASS tb-top-system system_tracking_reset_rgmii_rx P=3
    PASS tb-top-system system_tracking_reset_syn P=3
    PASS tb-top-system system_top_snapshots P=3

two_frames.scn joined the list afterwards and passed on the same tree:

    PASS tb-top-system system_two_frames P=2
    PASS tb-top-system system_two_frames P=3

Lines from the checker, for the tracked 128-tone comb at P=3 and the reset
of ctrl at P=2:

    PASS tb-top-system-check P=3: 46591 DAC words compared, 0 differ, 200975 before the first non-zero word, 1195 not compared, 0 checked for mute, 1 clock stretches realigned by [0], 0 snapshots, 0 failures
    PASS tb-top-system P=2: 247 checks passed, 0 failed, 220598 words captured, link: 11 inbound frames sent (0 cut, 0 late), 8 outbound received, 7 matched, 1 unlisted, worst time deviation 0 clocks

The commit-to-DAC latency printed by every run of a grade was the same to
within 1 ns:

    LATENCY tb-top P=2: commit-to-DAC 7739 ns = 483.7 ctrl clocks (pipeline 4667 ns, group delay 3072 ns)
    LATENCY tb-top P=2: commit-to-DAC 7740 ns = 483.8 ctrl clocks (pipeline 4668 ns, group delay 3072 ns)
    LATENCY tb-top P=3: commit-to-DAC 10291 ns = 643.2 ctrl clocks (pipeline 7219 ns, group delay 3072 ns)
    LATENCY tb-top P=3: commit-to-DAC 10292 ns = 643.2 ctrl clocks (pipeline 7220 ns, group delay 3072 ns)

Not run here: the whole snapshot buffer (each capture reads 256 entries), a
reset aimed at a given clock after the release (the first access is the
first Ethernet request after it), and the model's view after a syn, ctrl or
osc reset, which the checker leaves out by design.
