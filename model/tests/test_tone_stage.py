import unittest

import numpy as np

from model import comb

BIN = 1 << 24


def table(**fields):
    defaults = {"en": 1, "freq": 0, "phase": 0, "a": 20000, "b": 20000, "delta": 0}
    defaults.update(fields)
    return comb.HostTable(**{name: np.broadcast_to(value, comb.TONES) for name, value in defaults.items()})


def run_frames(schedule, frames):
    stage = comb.ToneStage()
    states = []
    for frame in range(frames):
        beats = stage.step(*schedule.active(frame), frame)
        states.append((stage.frame_phi.copy(), stage.a.copy(), stage.b.copy(), stage.delta.copy(), beats))
    return states


class CrossingTest(unittest.TestCase):
    def setUp(self):
        # Three ordinary steps carry tones from 0.49 bin past 0.5625 bin
        start = np.array([b * BIN for b in range(-64, 64)]) + np.where(np.arange(comb.TONES) % 2, 1, -1) * int(0.49 * BIN)
        direction = np.where(np.arange(comb.TONES) % 2, 1, -1)
        commits = [(0, table(freq=start, delta=np.arange(comb.TONES) * 97 - 6000,
                             a=15000 + np.arange(comb.TONES) * 50))]
        for step in (1, 2, 3):
            commits.append((step * 3, table(freq=start + direction * step * comb.ORDINARY_STEP,
                                            delta=np.arange(comb.TONES) * 97 - 6000,
                                            a=15000 + np.arange(comb.TONES) * 50)))
        self.states = run_frames(comb.Schedule(commits), 40)

    def test_crossing_runs_sixteen_frames_into_the_neighbour(self):
        valid = np.array([beats["other_valid"] for *_, beats in self.states])
        self.assertTrue((valid[9:25] == 1).all())
        self.assertTrue((valid[:9] == 0).all() and (valid[25:] == 0).all())
        home_before = self.states[8][4]["home"]
        home_after = self.states[25][4]["home"]
        direction = np.where(np.arange(comb.TONES) % 2, 1, -1)
        np.testing.assert_array_equal(home_after, (home_before + direction) % comb.BINS)
        np.testing.assert_array_equal(self.states[9][4]["other"], home_after)

    def test_split_sums_to_u_and_v(self):
        for phi, a, b, delta, beats in self.states[9:25]:
            u, v = comb.tone_output(phi, a, b, delta)
            for whole, home, other in ((u, "home_u", "other_u"), (v, "home_v", "other_v")):
                for part in (0, 1):
                    np.testing.assert_array_equal(beats[home][part] + beats[other][part], whole[part])
            self.assertTrue((np.abs(beats["other_u"][0]) > 0).any())


class SuperframePhaseTest(unittest.TestCase):
    def test_engine_formula_matches_frame_rule(self):
        old = 3 * BIN + 12345
        new = old + comb.ORDINARY_STEP - 77
        start_phase = 0x89ABCDEF
        superframe = 12
        for engines in (2, 3):
            for c in range(engines + 1):
                schedule = comb.Schedule([(0, table(freq=old, phase=start_phase)),
                                          (superframe + c, table(freq=new, phase=0))])
                states = run_frames(schedule, superframe + engines + 1)
                phi_start = int(states[superframe][0][0])
                for e in range(engines):
                    expected = (phi_start + comb.HOP * (min(e, c) * old + max(0, e - c) * new)) & comb.MASK32
                    self.assertEqual(int(states[superframe + e][0][0]), expected, (engines, c, e))
                written_back = (phi_start + comb.HOP * (c * old + (engines - c) * new)) & comb.MASK32
                self.assertEqual(int(states[superframe + engines][0][0]), written_back, (engines, c))


class HostChangeTest(unittest.TestCase):
    def test_far_retune_fades_and_carries_phase(self):
        old = 5 * BIN + 12345
        schedule = comb.Schedule([(0, table(freq=old, phase=0x1357)),
                                  (4, table(freq=40 * BIN + 999, phase=0x2468))])
        states = run_frames(schedule, 45)
        magnitude = [np.hypot(beats["home_u"][0][0], beats["home_u"][1][0]) for *_, beats in states]
        homes = [int(beats["home"][0]) for *_, beats in states]
        self.assertEqual(homes[19], 5)
        self.assertEqual(homes[20], 40)
        self.assertTrue(all(m1 >= m2 for m1, m2 in zip(magnitude[4:20], magnitude[5:20])))
        self.assertTrue(all(m1 <= m2 for m1, m2 in zip(magnitude[20:36], magnitude[21:36])))

        # Phase carried over at the switch frame 20, with the old frequency up to it
        phase = (0x1357 + 20 * comb.HOP * old) & comb.MASK32
        self.assertEqual(int(states[20][0][0]), phase)

    def test_switch_takes_latest_table_and_later_change_waits(self):
        schedule = comb.Schedule([(0, table(freq=5 * BIN)), (4, table(freq=40 * BIN)),
                                  (10, table(freq=40 * BIN + 1000)), (12, table(freq=40 * BIN + 2000)),
                                  (25, table(freq=40 * BIN + 3000))])
        stage = comb.ToneStage()
        freq = []
        for frame in range(40):
            stage.step(*schedule.active(frame), frame)
            freq.append(int(stage.freq[0]))
        self.assertEqual(freq[19], 5 * BIN)
        self.assertEqual(freq[20], 40 * BIN + 2000)
        self.assertEqual(freq[35], 40 * BIN + 2000)
        self.assertEqual(freq[36], 40 * BIN + 3000)

    def test_disable_stops_and_enable_restarts_with_initial_phase(self):
        schedule = comb.Schedule([(0, table(freq=BIN, phase=100)), (5, table(en=0)),
                                  (8, table(freq=BIN, phase=12345))])
        states = run_frames(schedule, 10)
        self.assertTrue((states[5][4]["home_u"][0] == 0).all())
        self.assertEqual(int(states[8][0][0]), 12345)


if __name__ == "__main__":
    unittest.main()
