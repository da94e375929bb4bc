import unittest

import numpy as np

from model import comb, control, link, scenario

BIN = 1 << 24
SYNC = "set SYNC_CONTROL 1\nset SYNC_DELAY 20\nsync 100 every 500 count {count}\n"
LOOP = "tone 0 freq 0x05000000 amp 12000 enable 1 loop 1 kp 256 ki 64 limit 0x400000\ncommit 30\n"


def card(text):
    return scenario.parse(text, "case.scn").run_card()


def reported(result, tone=0):
    """Applied frequency of one tone in every outbound frame, with the frame's commit frame."""
    return [(frame_header >> 16, int(freq[tone])) for _, frame_header, freq, _ in result.outbound]


class LinkTest(unittest.TestCase):
    def test_crc_check_value(self):
        self.assertEqual(link.crc32(b"123456789"), 0xFC891918)

    def test_frame_lengths(self):
        self.assertEqual((link.INBOUND_BITS, link.OUTBOUND_BITS), (2144, 4192))
        self.assertEqual((link.INBOUND_CLOCKS, link.OUTBOUND_CLOCKS), (179, 350))


class LoopTest(unittest.TestCase):
    def test_update_equations(self):
        zero = np.zeros(5, dtype=np.int64)
        error = np.array([1000, -32768, 32767, 5, 32767])
        kp = np.array([256, 4096, 4096, -3, 4096])
        ki = np.array([64, 4096, 100, 7, 0])
        limit = np.array([1 << 22, 1 << 22, 300000, 1 << 22, 1 << 22])
        integrator, offset = control.loop_update(zero, zero, error, kp, ki, limit)
        np.testing.assert_array_equal(integrator, [4000, -(1 << 22), 204793, 2, 0])
        # targets 20000, -2^22 and +300000 (clamped to L), -1; the slew limit takes 2^19
        np.testing.assert_array_equal(offset, [20000, -(1 << 19), 300000, 1, 1 << 19])
        integrator, offset = control.loop_update(integrator, offset, error, kp, ki, limit)
        np.testing.assert_array_equal(offset, [24000, -(1 << 20), 300000, 3, 1 << 20])

    def test_commit_boundary_guard(self):
        guard = control.GUARD_CLOCKS
        self.assertEqual(guard, 192)
        self.assertEqual(control.commit_boundary(0, control.MINIMUM_WINDOW, 0), guard // 32)
        self.assertEqual(control.commit_boundary(1, 1 + control.MINIMUM_WINDOW, 0), guard // 32 + 1)
        self.assertIsNone(control.commit_boundary(1, 1 + control.MINIMUM_WINDOW - 32, 0))
        self.assertEqual(control.commit_boundary(10, 10 + control.MINIMUM_WINDOW, 5), 7)


class WindowTest(unittest.TestCase):
    def test_window_starts_after_synchronizer_and_delay(self):
        result = card("frames 60\nset SYNC_CONTROL 1\nset SYNC_DELAY 20\nset WINDOW_LENGTH 500\nsync 100\n")
        (window,) = result.windows
        self.assertEqual((window.start, window.end, window.frame), (122, 622, 10))
        self.assertEqual([time for time, *_ in result.outbound], [654])

    def test_short_window_is_raised_to_the_minimum(self):
        result = card("frames 60\nset SYNC_CONTROL 1\nset WINDOW_LENGTH 32\nsync 0\n")
        (window,) = result.windows
        self.assertEqual(window.end - window.start, 416)

    def test_register_change_applies_from_the_next_edge(self):
        result = card("frames 80\nset SYNC_CONTROL 1\nsync 0 every 700 count 2\nset SYNC_DELAY 40 at 1\n"
                      "set SYNC_DELAY 0 at 690\n")
        self.assertEqual([window.start for window in result.windows], [42, 702])

    def test_edge_inside_a_window_is_ignored(self):
        result = card("frames 60\nset SYNC_CONTROL 1\nsync 0 every 200 count 5\n")
        self.assertEqual([window.start for window in result.windows], [2, 602])

    def test_every_phase_gives_one_event_inside_its_guard(self):
        text = "frames 600\nset SYNC_CONTROL 1\nset WINDOW_LENGTH 32\nsync 7 every 513 count 33\n"
        result = card(text)
        phases = {window.start % 32 for window in result.windows}
        self.assertEqual(len(phases), 32)
        for window in result.windows:
            boundary = window.frame * 32
            self.assertGreaterEqual(boundary - 192, window.start)
            self.assertLessEqual(boundary + 192, window.end)
            self.assertLess(boundary - 32 - 192, window.start)


class TrackingCommitTest(unittest.TestCase):
    def test_bad_crc_changes_no_integrator(self):
        base = "frames 140\n" + SYNC.format(count=8) + LOOP + "link 1400 good all 800\n"
        clean = card(base + "link 2200 good all 800\n")
        corrupted = card(base + "link 1800 badcrc all -32768\nlink 2200 good all 800\n")
        self.assertEqual(reported(clean), reported(corrupted))
        self.assertEqual(reported(clean)[-1][1] - 0x05000000, 19200)

    def test_boundary_inside_the_next_frame(self):
        # Event at frame 88 has its cutoff at 2624. Frame B completes at 2830, inside frame 88.
        base = "frames 160\n" + SYNC.format(count=9) + LOOP + "link 2450 good all 400\n"
        good = reported(card(base + "link 2830 good all -400\n"))
        bad = reported(card(base + "link 2830 badcrc all -400\n"))
        centre = 0x05000000
        self.assertEqual(good[5], (88, centre + 8000))
        self.assertEqual(good[6], (104, centre - 6400))
        self.assertEqual(bad[5], (88, centre + 8000))
        self.assertEqual(bad[6], (104, centre + 8000))

    def test_frame_ready_after_the_cutoff_waits(self):
        # Frame at 2500 is ready at 2630, after the cutoff of frame 88 at 2624
        base = "frames 160\n" + SYNC.format(count=9) + LOOP
        result = reported(card(base + "link 2500 good all 400\n"))
        self.assertEqual(result[5], (88, 0x05000000))
        self.assertEqual(result[6], (104, 0x05000000 + 8000))
        early = reported(card(base + "link 2494 good all 400\n"))
        self.assertEqual(early[5], (88, 0x05000000 + 8000))

    def test_two_frames_between_events_build_on_each_other(self):
        base = "frames 160\n" + SYNC.format(count=9) + LOOP
        result = reported(card(base + "link 2200 good all 400\nlink 2450 good all 400\n"))
        self.assertEqual(result[5], (88, 0x05000000 + 9600))

    def test_two_frames_between_events_make_one_ordinary_step(self):
        # Each update alone would move 1/32 bin, two together 1/16 bin; the slew
        # counts from the committed offset, so the event still moves 1/32 bin.
        loop = LOOP.replace("kp 256 ki 64", "kp 32767 ki 0")
        base = "frames 160\n" + SYNC.format(count=9) + loop
        result = reported(card(base + "link 2200 good all 32767\nlink 2450 good all 32767\n"))
        self.assertEqual(result[5], (88, 0x05000000 + (1 << 19)))

    def test_host_commits_land_at_windows_with_the_link_down(self):
        text = ("frames 130\n" + SYNC.format(count=7) + LOOP + "linkloss 200\n"
                "tone 0 freq 0x05040000\ncommit 60\n")
        result = card(text)
        self.assertEqual([frame for _, frame, _ in result.landings], [42, 73])
        self.assertEqual(reported(result)[-1], (104, 0x05040000))
        self.assertEqual(len(result.outbound), 7)

    def test_frames_during_link_loss_are_dropped(self):
        base = "frames 140\n" + SYNC.format(count=8) + LOOP
        lost = card(base + "linkloss 1000\nlink 1400 good all 800\nlinkup 1500\nlink 1750 good all 800\n")
        self.assertEqual([accepted for *_, accepted in lost.inbound], [False, False])
        up = card(base + "linkloss 1000\nlink 1400 good all 800\nlinkup 1500\nlink 1760 good all 800\n")
        self.assertEqual([accepted for *_, accepted in up.inbound], [False, True])


class ToneRuleTest(unittest.TestCase):
    def test_offset_reaches_a_crossing_tone_at_once(self):
        centre = int(0.49 * BIN)
        table = comb.HostTable(en=np.ones(comb.TONES), freq=np.full(comb.TONES, centre),
                               a=np.full(comb.TONES, 9000), b=np.full(comb.TONES, 9000))
        stage = comb.ToneStage()
        for frame, offset in enumerate((0, 1 << 19, 2 << 19, 3 << 19, 2 << 19)):
            stage.step(table, 1, frame, np.full(comb.TONES, offset))
            self.assertEqual(int(stage.frame_freq[0]), centre + offset)
        # The crossing started in frame 3 and the step back in frame 4 did not stop it
        self.assertEqual(int(stage.cross[0]), 3)
        self.assertEqual(int(stage.home[0]), 0)

    def test_ordinary_host_step_keeps_the_offset(self):
        result = card("frames 130\n" + SYNC.format(count=7) + LOOP + "link 1400 good all 800\n"
                      "tone 0 freq 0x05040000\ncommit 60\n")
        self.assertEqual(reported(result)[-1], (104, 0x05040000 + 16000))

    def test_far_retune_clears_and_freezes_the_loop(self):
        text = ("frames 240\n" + SYNC.format(count=15) + LOOP + "link 300 every 500 count 14 good all 2000\n"
                "tone 0 freq 0x0A000000\ncommit 90\n")
        result = reported(card(text))
        # Fade-out from 104, switch at 121, fade-in ends at frame 137 (clock 4384).
        # Edges at 4602, 5102 and 5602 make two complete periods, so only the
        # word at 5800 counts, and it is committed at frame 198.
        after = [value - 0x0A000000 for frame, value in result if frame > 104]
        self.assertEqual(after, [0, 0, 0, 0, 0, 40000, 48000, 56000])


class ReferenceLossTest(unittest.TestCase):
    def test_mute_and_restart_from_initial_phases(self):
        base = "frames 300\n" + SYNC.format(count=19) + LOOP
        result = card(base + "link 300 every 500 count 19 good all 1000\nrefloss 3000\nrelock 4000\n")
        self.assertEqual(result.outages, [[3000, 4166]])
        words = result.i_word + 1j * result.q_word
        self.assertTrue((words[3000 * 4:(4166 + 352) * 4] == 0).all())
        self.assertTrue((words[(4166 + 352) * 4:] != 0).any())

        # From the restart the comb is a fresh start of the same table
        fresh = card("frames 140\n" + LOOP.replace("commit 30", "commit 0"))
        # up to frame 21, where the first window after the restart commits its loops
        restart = result.runs[1][1]
        count = 21 * comb.HOP
        np.testing.assert_array_equal(restart.i_word[:count], fresh.i_word[:count])
        np.testing.assert_array_equal(restart.q_word[:count], fresh.q_word[:count])
        self.assertTrue((fresh.i_word[:count] != 0).any())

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
    def test_outbound_every_eight_microseconds_without_sync(self):
        result = card("frames 100\n" + LOOP)
        self.assertEqual([time for time, *_ in result.outbound], [500, 1000, 1500, 2000, 2500, 3000])
        self.assertEqual(reported(result)[2:], [(30, 0x05000000)] * 4)


if __name__ == "__main__":
    unittest.main()
