import unittest

import numpy as np

from model import comb, control, link, scenario

BIN = 1 << 24
CENTRE = 0x05000000
SYNC = "set SYNC_CONTROL 1\nset SYNC_DELAY 20\nsync 100 every 500 count {count}\n"
LOOP = "tone 0 freq 0x05000000 amp 12000 enable 1 loop 1 kp 256 ki 64 limit 0x400000\ncommit 1\n"
# Windows open at 122 + 500k. Their events land at frames 25, 41, 56, 72, 87, 103, 119, 134, 150, ...
# with cutoffs at 639, 1151, 1631, 2143, 2623, 3135, 3647, 4127, 4639, ..., and LOOP lands at 25.


class SteadyLink(control.Card):
    """Card whose link never falls silent, for loop tests whose frames come more than four sync periods apart."""

    def __init__(self, case):
        super().__init__(case)
        self.link._silent_between = lambda first, last: False


def card(text):
    return SteadyLink(scenario.parse(text, "case.scn")).run()


def real_card(text):
    return scenario.parse(text, "case.scn").run_card()


def accepted(result):
    return [taken for *_, taken in result.inbound]


def reported(result, tone=0):
    """Applied frequency of one tone in every outbound frame, with the frame's commit frame."""
    return [(frame_header >> 16, int(freq[tone])) for _, frame_header, freq, _ in result.outbound]


def at_frame(result, frame, tone=0):
    """Applied frequency that the outbound frames report for the event landing at this frame."""
    return dict(reported(result, tone))[frame]


def event(result, frame):
    (found,) = [entry for entry in result.events if entry[1] == frame]
    return found


class ShiftedRequests(control.Card):
    """Card whose host requests come at given clocks rather than on frame boundaries."""

    def __init__(self, case, times):
        super().__init__(case)
        self.times = times

    def load(self):
        super().load()
        self.queue = [entry for entry in self.queue if entry[3] != "request"]
        for time, (frame, shadow) in zip(self.times, self.case.commits):
            self.post(time, control.ORDER_REQUEST, "request", (frame, shadow))


class LinkTest(unittest.TestCase):
    def test_crc_check_value(self):
        self.assertEqual(link.crc32(b"123456789"), 0xFC891918)

    def test_frame_lengths(self):
        self.assertEqual((link.INBOUND_BITS, link.OUTBOUND_BITS), (2144, 4192))
        self.assertEqual((link.INBOUND_CLOCKS, link.OUTBOUND_CLOCKS), (179, 350))
        # The header is complete after 64 of the 2144 bits, at 12 bits per clock
        self.assertEqual(control.HEADER_LEAD, -(-(link.INBOUND_BITS - 64) // 12))


class LoopTest(unittest.TestCase):
    def test_update_equations(self):
        zero = np.zeros(5, dtype=np.int64)
        error = np.array([1000, -32768, 32767, 5, 32767])
        kp = np.array([256, 4096, 4096, -3, 4096])
        ki = np.array([64, 4096, 100, 7, 0])
        limit = np.array([1 << 22, 1 << 22, 300000, 1 << 22, 1 << 22])
        integrator, target = control.loop_update(zero, error, kp, ki, limit)
        np.testing.assert_array_equal(integrator, [4000, -(1 << 22), 204793, 2, 0])
        # Unslewed: the tone stage applies the slew limit at the commit
        np.testing.assert_array_equal(target, [20000, -(1 << 22), 300000, 1, 1 << 22])
        integrator, target = control.loop_update(integrator, error, kp, ki, limit)
        np.testing.assert_array_equal(target, [24000, -(1 << 22), 300000, 3, 1 << 22])

    def test_guard_from_the_measured_settling(self):
        # 641 samples at 4 samples per control clock
        self.assertEqual((control.GUARD_CLOCKS, control.MINIMUM_WINDOW), (161, 354))
        self.assertEqual(control.commit_boundary(0, control.MINIMUM_WINDOW, 0), 6)
        self.assertEqual(control.commit_boundary(31, 31 + control.MINIMUM_WINDOW, 0), 6)
        self.assertEqual(control.commit_boundary(32, 32 + control.MINIMUM_WINDOW, 0), 7)
        self.assertIsNone(control.commit_boundary(32, 32 + control.MINIMUM_WINDOW - 32, 0))
        self.assertEqual(control.commit_boundary(10, 10 + control.MINIMUM_WINDOW, 5), 6)


class WindowTest(unittest.TestCase):
    def test_window_starts_after_synchronizer_and_delay(self):
        result = card("frames 60\nset SYNC_CONTROL 1\nset SYNC_DELAY 20\nset WINDOW_LENGTH 500\nsync 100\n")
        (window,) = result.windows
        self.assertEqual((window.start, window.end, window.frame), (122, 622, 9))
        self.assertEqual([time for time, *_ in result.outbound], [654])
        self.assertEqual(result.events[0][:2], (127, 9))

    def test_short_window_is_raised_to_the_minimum(self):
        result = card("frames 60\nset SYNC_CONTROL 1\nset WINDOW_LENGTH 32\nsync 0\n")
        (window,) = result.windows
        self.assertEqual(window.end - window.start, 354)

    def test_register_change_applies_from_the_next_edge(self):
        result = card("frames 80\nset SYNC_CONTROL 1\nsync 0 every 700 count 2\nset SYNC_DELAY 40 at 1\n"
                      "set SYNC_DELAY 0 at 690\n")
        self.assertEqual([window.start for window in result.windows], [42, 702])

    def test_edge_inside_a_window_is_ignored(self):
        result = card("frames 60\nset SYNC_CONTROL 1\nsync 0 every 200 count 5\n")
        self.assertEqual([window.start for window in result.windows], [2, 402, 802])

    def test_every_phase_gives_one_event_inside_its_guard(self):
        text = "frames 600\nset SYNC_CONTROL 1\nset WINDOW_LENGTH 32\nsync 7 every 513 count 33\n"
        result = card(text)
        phases = {window.start % 32 for window in result.windows}
        self.assertEqual(len(phases), 32)
        for window in result.windows:
            boundary = window.frame * 32
            self.assertGreaterEqual(boundary - 161, window.start)
            self.assertLessEqual(boundary + 161, window.end)
            self.assertLess(boundary - 32 - 161, window.start)
            # The cutoff is always the last clock of a frame
            self.assertEqual((boundary - 161) % 32, 31)

    def test_every_window_lands_an_event(self):
        result = card("frames 90\n" + SYNC.format(count=5))
        self.assertEqual([entry[1:3] for entry in result.events], [(9, False), (25, False), (41, False),
                                                                   (56, False), (72, False)])
        self.assertEqual([frame for frame, _ in reported(result)], [9, 25, 41, 56, 72])


class TrackingCommitTest(unittest.TestCase):
    def test_bad_crc_changes_no_integrator(self):
        base = "frames 140\n" + SYNC.format(count=8) + LOOP + "link 1400 good all 800\n"
        clean = card(base + "link 2200 good all 800\n")
        corrupted = card(base + "link 1800 badcrc all -32768\nlink 2200 good all 800\n")
        self.assertEqual(reported(clean), reported(corrupted))
        # i = 3200 and t = 16000 after the first frame, i = 6400 and t = 19200 after the second
        self.assertEqual(at_frame(clean, 56), CENTRE + 16000)
        self.assertEqual(at_frame(clean, 87), CENTRE + 19200)

    def test_validated_frame_counts_from_eight_clocks_after_its_crc(self):
        base = "frames 100\n" + SYNC.format(count=6) + LOOP
        counted = card(base + "link 1623 good all 800\n")
        late = card(base + "link 1624 good all 800\n")
        self.assertEqual((at_frame(counted, 56), at_frame(counted, 72)), (CENTRE + 16000, CENTRE + 16000))
        self.assertEqual((at_frame(late, 56), at_frame(late, 72)), (CENTRE, CENTRE + 16000))

    def test_frame_that_straddles_a_cutoff_waits(self):
        # Frame A is validated before the cutoff at 1631. Frame B's words arrive
        # on both sides of it, and B goes to the next event.
        base = "frames 120\n" + SYNC.format(count=7) + LOOP + "link 1400 good all 400\n"
        good = card(base + "link 1700 good all -400\n")
        bad = card(base + "link 1700 badcrc all -400\n")
        self.assertEqual(at_frame(good, 56), CENTRE + 8000)
        # B: i = 1600 - 1600, t = 0 - 6400
        self.assertEqual(at_frame(good, 72), CENTRE - 6400)
        self.assertEqual(at_frame(bad, 56), CENTRE + 8000)
        self.assertEqual(at_frame(bad, 72), CENTRE + 8000)

    def test_two_frames_between_events_build_on_each_other(self):
        base = "frames 100\n" + SYNC.format(count=6) + LOOP
        result = card(base + "link 1200 good all 400\nlink 1450 good all 400\n")
        self.assertEqual(at_frame(result, 56), CENTRE + 9600)

    def test_two_frames_between_events_make_one_ordinary_step(self):
        loop = LOOP.replace("kp 256 ki 64", "kp 32767 ki 0")
        base = "frames 100\n" + SYNC.format(count=6) + loop
        result = card(base + "link 1200 good all 32767\nlink 1450 good all 32767\n")
        self.assertEqual(at_frame(result, 56), CENTRE + (1 << 19))
        self.assertEqual(at_frame(result, 72), CENTRE + (1 << 19))

    def test_latest_validated_frame_sets_every_target(self):
        # Tone 0's loop is switched off at frame 56. Frame A (header before 56)
        # updates it, frame B (header after) does not, and both fall before the
        # cutoff of frame 72, so only B's targets reach that event.
        text = ("frames 100\n" + SYNC.format(count=6) + LOOP
                + "tone 1 freq 0x08000000 amp 12000 enable 1 loop 1 kp 256 ki 64 limit 0x400000\ncommit 2\n"
                + "tone 0 loop 0\ncommit 40\nlink 1700 good all 800\nlink 2000 good all 800\n")
        result = card(text)
        self.assertEqual([frame for _, frame, _ in result.landings], [25, 56])
        self.assertEqual(at_frame(result, 72, 0), CENTRE)
        self.assertEqual(at_frame(result, 72, 1), 0x08000000 + 19200)
        np.testing.assert_array_equal(event(result, 72)[3][1][:2], [0, 1])

    def test_settings_are_latched_at_the_header(self):
        base = "frames 100\n" + SYNC.format(count=6) + LOOP + "tone 0 kp 1024\ncommit 40\n"
        before = card(base + "link 1900 good all 800\n")
        after = card(base + "link 1970 good all 800\n")
        self.assertEqual(at_frame(before, 72), CENTRE + 16000)
        self.assertEqual(at_frame(after, 72), CENTRE + 54400)

    def test_host_commits_land_at_windows_with_the_link_down(self):
        text = ("frames 130\n" + SYNC.format(count=7) + LOOP + "linkloss 200\n"
                "tone 0 freq 0x05040000\ncommit 60\n")
        result = card(text)
        # Offered at 2176, after the cutoff at 2143
        self.assertEqual([frame for _, frame, _ in result.landings], [25, 87])
        self.assertEqual(reported(result)[-1], (103, 0x05040000))
        self.assertEqual(len(result.outbound), 7)

    def test_frames_during_link_loss_are_dropped(self):
        # The clock is seen back at 1506, and link_up must then hold for 256 clocks
        base = "frames 140\n" + SYNC.format(count=8) + LOOP + "linkloss 1000\nlink 1400 good all 800\nlinkup 1500\n"
        self.assertEqual(accepted(real_card(base + "link 1763 good all 800\n")), [False, False])
        self.assertEqual(accepted(real_card(base + "link 1764 good all 800\n")), [False, True])


class LinkLossTest(unittest.TestCase):
    # Ticks at 102, 602, 1102 and 1602, so the link is silent from clock 1603 and link_up falls at 1604
    BASE = "frames 160\n" + SYNC.format(count=9) + LOOP

    def test_fourth_sync_period_without_a_good_frame_drops_the_next(self):
        self.assertEqual(accepted(real_card(self.BASE + "link 1604 good all 800\n")), [True])
        self.assertEqual(accepted(real_card(self.BASE + "link 1605 good all 800\n")), [False])

    def test_dropped_good_frame_brings_the_link_back_after_256_clocks(self):
        base = self.BASE + "link 1700 good all 800\n"
        self.assertEqual(accepted(real_card(base + "link 1958 good all 800\n")), [False, False])
        result = real_card(base + "link 1959 good all 800\n")
        self.assertEqual(accepted(result), [False, True])
        # Only the second frame reaches the loops: i = 3200, t = 16000
        self.assertEqual(at_frame(result, 87), CENTRE + 16000)

    def test_bad_frames_do_not_keep_the_link_up(self):
        text = self.BASE + "link 600 every 400 count 3 badcrc all 800\nlink 1700 good all 800\n"
        self.assertEqual(accepted(real_card(text)), [False, False, False, False])
        text = self.BASE + "link 1300 good all 0\nlink 1700 good all 800\n"
        self.assertEqual(accepted(real_card(text)), [True, True])

    def test_silent_after_4000_clocks_with_the_sync_off(self):
        base = "frames 160\n" + LOOP
        self.assertEqual(accepted(real_card(base + "link 4001 good all 800\n")), [True])
        self.assertEqual(accepted(real_card(base + "link 4002 good all 800\n")), [False])
        # Sync edges count while the sync is off, so enabling it after four leaves the link silent
        ticks = "sync 100 every 500 count 4\nset SYNC_CONTROL 1 at 2000\n"
        self.assertEqual(accepted(real_card(base + ticks + "link 2001 good all 800\n")), [True])
        self.assertEqual(accepted(real_card(base + ticks + "link 2002 good all 800\n")), [False])


class HostRequestTest(unittest.TestCase):
    TEXT = "frames 110\n" + SYNC.format(count=7) + LOOP + "tone 0 freq 0x05040000\ncommit 40\n"

    def landings(self, times, text=None):
        case = scenario.parse(text or self.TEXT, "case.scn")
        return [frame for _, frame, _ in ShiftedRequests(case, times).run().landings]

    def test_request_counts_once_its_copy_is_offered_before_the_cutoff(self):
        # The copy is offered 256 clocks after the write; the cutoff of frame 56 is at 1631
        self.assertEqual(self.landings([32, 1374]), [25, 56])
        self.assertEqual(self.landings([32, 1375]), [25, 72])

    def test_later_request_replaces_a_waiting_one(self):
        text = self.TEXT + "tone 0 freq 0x05080000\ncommit 45\n"
        case = scenario.parse(text, "case.scn")
        result = ShiftedRequests(case, [32, 1000, 1300]).run()
        self.assertEqual([frame for _, frame, _ in result.landings], [25, 56])
        self.assertEqual(int(result.landings[1][2]["freq"][0]), 0x05080000)

    def test_copy_waits_for_the_bank_of_a_landing_commit(self):
        # The first request lands at frame 56, so the bank is free at 1792 + 128
        text = self.TEXT + "tone 0 freq 0x05080000\ncommit 45\n"
        self.assertEqual(self.landings([32, 1300, 1664], text), [25, 56, 87])


class ToneRuleTest(unittest.TestCase):
    def stage(self, freq):
        table = comb.HostTable(en=np.ones(comb.TONES), freq=np.full(comb.TONES, freq),
                               a=np.full(comb.TONES, 9000), b=np.full(comb.TONES, 9000))
        return comb.ToneStage(), table

    def test_commit_moves_the_committed_offset_by_one_ordinary_step(self):
        stage, table = self.stage(CENTRE)
        target = np.full(comb.TONES, 3 << 19)
        updated = np.ones(comb.TONES, dtype=np.int64)
        updated[1] = 0
        stage.step(table, 1, 0)
        for frame, expected in ((1, 1 << 19), (2, 2 << 19), (3, 3 << 19), (4, 3 << 19)):
            stage.step(table, 1, frame, (target, updated))
            self.assertEqual(int(stage.frame_freq[0]), CENTRE + expected)
            self.assertEqual(int(stage.frame_freq[1]), CENTRE)
        stage.step(table, 1, 5)
        self.assertEqual(int(stage.committed[0]), 3 << 19)

    def test_offset_reaches_a_crossing_tone_at_once(self):
        centre = int(0.49 * BIN)
        stage, table = self.stage(centre)
        updated = np.ones(comb.TONES, dtype=np.int64)
        for frame, offset in enumerate((0, 1 << 19, 2 << 19, 3 << 19, 2 << 19)):
            stage.step(table, 1, frame, (np.full(comb.TONES, offset), updated))
            self.assertEqual(int(stage.frame_freq[0]), centre + offset)
        # The crossing started in frame 3 and the step back in frame 4 did not stop it
        self.assertEqual(int(stage.cross[0]), 3)
        self.assertEqual(int(stage.home[0]), 0)

    def test_fading_tone_ignores_and_stopped_tone_takes_the_commit(self):
        stage, table = self.stage(CENTRE)
        stage.step(table, 1, 0)
        far = comb.HostTable(en=np.r_[1, 0, np.ones(126)], freq=np.full(comb.TONES, 3 * CENTRE),
                             a=table.a, b=table.b)
        stage.step(far, 2, 1)
        self.assertEqual(int(stage.fade[0]), comb.FADE_OUT)
        self.assertEqual(int(stage.en[1]), 0)
        updated = np.ones(comb.TONES, dtype=np.int64)
        stage.step(far, 2, 2, (np.full(comb.TONES, 1000), updated))
        self.assertEqual((int(stage.committed[0]), int(stage.committed[1])), (0, 1000))
        self.assertEqual((int(stage.offset[0]), int(stage.offset[1])), (0, 1000))
        self.assertEqual(int(stage.frame_freq[0]), CENTRE)

    def test_switch_clears_the_committed_offset(self):
        stage, table = self.stage(CENTRE)
        updated = np.ones(comb.TONES, dtype=np.int64)
        stage.step(table, 1, 0, (np.full(comb.TONES, 5000), updated))
        far = comb.HostTable(en=np.ones(comb.TONES), freq=np.full(comb.TONES, 3 * CENTRE), a=table.a, b=table.b)
        for frame in range(1, 19):
            stage.step(far, 2, frame)
        self.assertEqual(int(stage.fade[0]), comb.FADE_IN)
        self.assertEqual((int(stage.committed[0]), int(stage.offset[0])), (0, 0))
        self.assertEqual(int(stage.frame_freq[0]), 3 * CENTRE)

    def test_ordinary_host_step_keeps_the_offset(self):
        result = card("frames 130\n" + SYNC.format(count=7) + LOOP + "link 1400 good all 800\n"
                      "tone 0 freq 0x05040000\ncommit 60\n")
        self.assertEqual(reported(result)[-1], (103, 0x05040000 + 16000))


class FreezeTest(unittest.TestCase):
    # Tone 0 far-retunes at frame 56: fade-out 56 to 71, switch at 72, fade-in 72 to 87
    BASE = ("frames 150\n" + SYNC.format(count=10) + LOOP
            + "tone 1 freq 0x08000000 amp 12000 enable 1 loop 1 kp 256 ki 64 limit 0x400000\ncommit 2\n"
            + "tone 0 freq 0x0A000000\ncommit 40\n")

    def active(self, crc, tone=0):
        result = card(self.BASE + f"link {crc} good all 800\n")
        (validation,) = result.validations
        return int(validation[3][tone])

    def test_fade_is_seen_six_frames_late(self):
        # Frame 56 fades, so headers from frame 62 (clock 1984) on are frozen
        self.assertEqual(self.active(1983 + control.HEADER_LEAD), 1)
        self.assertEqual(self.active(1984 + control.HEADER_LEAD), 0)
        self.assertEqual(self.active(1984 + control.HEADER_LEAD, tone=1), 1)

    def test_loop_resumes_after_three_edges(self):
        # The fade-in ends with frame 87 and is known at clock 32 * (88 + 6) = 3008;
        # edges leave the synchronizer at 3102, 3602 and 4102.
        self.assertEqual(self.active(4102 + control.HEADER_LEAD), 0)
        self.assertEqual(self.active(4103 + control.HEADER_LEAD), 1)

    def test_switch_clears_the_integrator_and_drops_its_validated_frame(self):
        # Frame validated at 2158, after the cutoff at 2143, with tone 0 still
        # tracking. The switch is known at 2496, before the next cutoff (2623).
        result = card(self.BASE + "link 2150 good all 800\n")
        self.assertEqual(int(result.validations[0][1][0]), 3200)
        self.assertIsNone(event(result, 87)[3])
        self.assertEqual(at_frame(result, 87, 1), 0x08000000)
        kept = card(self.BASE.replace("tone 0 freq 0x0A000000", "tone 0 freq 0x05040000")
                    + "link 2150 good all 800\n")
        self.assertEqual(at_frame(kept, 87, 1), 0x08000000 + 16000)

    def test_far_retune_lands_on_the_commanded_centre(self):
        text = self.BASE + "link 300 every 500 count 9 good all 2000\n"
        result = reported(card(text))
        after = [value - 0x0A000000 for frame, value in result if frame >= 72]
        # Frames up to the one at 1800 (header 1626) track. Later ones are
        # frozen until the header at 4126, which lands at frame 150.
        self.assertEqual(after, [0, 0, 0, 0, 0])
        self.assertEqual(at_frame(card(text.replace("frames 150", "frames 170")
                                       .replace("count 10", "count 11")), 150), 0x0A000000 + 40000)


class ReferenceLossTest(unittest.TestCase):
    def test_mute_and_restart_from_initial_phases(self):
        base = "frames 300\n" + SYNC.format(count=19) + LOOP
        result = card(base + "link 300 every 500 count 19 good all 1000\nrefloss 3000\nrelock 4000\n")
        self.assertEqual(result.outages, [[3000, 4166]])
        words = result.i_word + 1j * result.q_word
        self.assertTrue((words[3000 * 4:(4166 + 352) * 4] == 0).all())
        self.assertTrue((words[(4166 + 352) * 4:] != 0).any())

        # From the restart the comb is a fresh start of the same table
        fresh = card("frames 140\n" + LOOP.replace("commit 1", "commit 0"))
        # up to the first event after the restart that carries an update
        landing = [frame for time, frame, _, targets in result.events if targets is not None and time > 4166][0]
        restart = result.runs[1][1]
        count = landing * comb.HOP
        np.testing.assert_array_equal(restart.i_word[:count], fresh.i_word[:count])
        np.testing.assert_array_equal(restart.q_word[:count], fresh.q_word[:count])
        self.assertTrue((fresh.i_word[:count] != 0).any())

    def test_header_in_the_restart_clock_starts_the_new_run(self):
        # The edge at 4100 restarts frame 0 at 4166, and the frame's header comes HEADER_LEAD before its CRC
        base = "frames 200\n" + SYNC.format(count=10) + LOOP + "refloss 3000\nrelock 4000\n"
        restart = 4166
        kept = card(base + f"link {restart + control.HEADER_LEAD} good all 1000\n")
        dropped = card(base + f"link {restart + control.HEADER_LEAD - 1} good all 1000\n")
        self.assertEqual(kept.outages, [[3000, restart]])
        (validation,) = kept.validations
        self.assertEqual(validation[0], restart + control.HEADER_LEAD + control.VALIDATE_CLOCKS)
        self.assertEqual(int(validation[1][0]), 4000)
        self.assertEqual(dropped.validations, [])

    def test_loss_mutes_single_tone_too(self):
        result = card("frames 200\nset SINGLE_AMP 30000\nset SINGLE_FREQ 0x100000\nmode single\n"
                      "refloss 3000\nrelock 3500\nsync 3600\n")
        self.assertTrue((result.i_word[:3000 * 4] != 0).any())
        self.assertTrue((result.i_word[3000 * 4:(3666 + 352) * 4] == 0).all())
        self.assertTrue((result.i_word[(3666 + 352) * 4:] != 0).any())

    def test_timed_commit_after_a_loss_is_refused(self):
        with self.assertRaises(control.ScheduleError):
            card("frames 200\nrefloss 100\nrelock 200\nsync 300\ncommit 150\n")


class SingleToneTest(unittest.TestCase):
    def test_words_and_restored_comb(self):
        text = ("frames 80\nset SINGLE_FREQ 0x01000000\nset SINGLE_AMP 65535\n"
                "tone 0 freq 0x03199999 amp 12000 enable 1\ncommit 30\nmode single at 1600\nmode comb at 2000\n")
        result = card(text)
        plain = scenario.parse("frames 80\ntone 0 freq 0x03199999 amp 12000 enable 1\ncommit 30\n").run()
        single = slice(1600 * 4, 2000 * 4)
        phase = (np.arange(1600) * 0x01000000) & comb.MASK32
        cosine, sine = comb.sine_lookup(phase)
        np.testing.assert_array_equal(result.i_word[single], np.clip((32768 * cosine + (1 << 18)) >> 19, -8192, 8191))
        np.testing.assert_array_equal(result.q_word[single], np.clip((32768 * sine + (1 << 18)) >> 19, -8192, 8191))
        self.assertEqual(int(result.i_word[1600 * 4]), 8191)
        full = ((32768 * cosine + (1 << 18)) >> 19 > 8191) | ((32768 * sine + (1 << 18)) >> 19 > 8191)
        self.assertEqual(int(result.clip[single].sum()), int(full.sum()))
        self.assertGreater(int(full.sum()), 0)
        np.testing.assert_array_equal(result.i_word[2000 * 4:], plain.i_word[2000 * 4:])


class FreeRunningTest(unittest.TestCase):
    def test_outbound_every_sixteen_frames_without_sync(self):
        result = card("frames 100\n" + LOOP.replace("commit 1", "commit 30"))
        self.assertEqual([time for time, *_ in result.outbound], [512, 1024, 1536, 2048, 2560, 3072])
        self.assertEqual(reported(result)[1:], [(30, 0x05000000)] * 5)

    def test_grid_moves_with_the_restart(self):
        # The edge at 3602 restarts frame 0 at 3666. The old grid sends up to that edge.
        result = card("frames 200\nrefloss 3000\nrelock 3500\nsync 3600\n")
        self.assertEqual(result.outages, [[3000, 3666]])
        self.assertEqual([time for time, *_ in result.outbound],
                         [512 * k for k in range(1, 8)] + [3666 + 512 * k for k in range(1, 6)])

    def test_no_free_running_frame_while_the_sync_is_on(self):
        result = card("frames 100\nset SYNC_CONTROL 1 at 1000\nset SYNC_CONTROL 0 at 2100\n")
        self.assertEqual([time for time, *_ in result.outbound], [512, 2560, 3072])


if __name__ == "__main__":
    unittest.main()
