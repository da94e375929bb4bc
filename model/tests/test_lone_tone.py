import unittest
from unittest import mock

import numpy as np

from model import comb, ideal, scenario

PHASE_BAR = 0.005


class LoneToneTest(unittest.TestCase):
    def test_whole_path_matches_ideal(self):
        case = scenario.parse("frames 1000\n"
                              "tone 77 freq 784170188 phase 0x12345678 amp 65535 gamma 1800 delta -2500 enable 1\n"
                              "commit 30\n")
        result = case.run()
        model = result.y[0] + 1j * result.y[1]
        reference = ideal.synthesize(case)

        # Skip the first twelve frames of the tone and the filter delay
        live = slice((30 + comb.TAPS_PER_PHASE) * comb.HOP + ideal.DELAY, None)
        model, reference = model[live], reference[live]
        power = np.vdot(reference, reference).real

        # Gain, phase, delay and corrections: the part of the model output along the ideal
        coefficient = np.vdot(reference, model) / power
        self.assertLess(20 * np.log10(abs(coefficient - 1)), -95)

        # Everything else is the rounding of the integer path
        residual = model - coefficient * reference
        self.assertLess(10 * np.log10(np.vdot(residual, residual).real / power), -60)



class BinCentrePhaseTest(unittest.TestCase):
    """An even bin centre repeats its phase every frame, so rounding shows as a fixed phase error."""

    def phase_errors(self, amp):
        errors = []
        for bin_number in (2, 100):
            for phase in (0x12345678, 0x9ABCDEF0, 0x5555AAAA):
                case = scenario.parse(f"frames 80\ntone 3 freq {bin_number << 24} phase {phase} amp {amp} "
                                      "enable 1\ncommit 30\n")
                result = case.run()
                live = slice((30 + comb.TAPS_PER_PHASE) * comb.HOP + ideal.DELAY, None)
                model = (result.y[0] + 1j * result.y[1])[live]
                reference = ideal.synthesize(case)[live]
                coefficient = np.vdot(reference, model) / np.vdot(reference, reference).real
                errors.append(abs(np.degrees(np.angle(coefficient))))
        return np.array(errors)

    def test_full_and_eighth_amplitude_within_bar(self):
        for amp in (65535, 8192):
            with self.subTest(amp=amp):
                self.assertLess(self.phase_errors(amp).max(), PHASE_BAR)

    def test_fixed_exponent_of_seven_misses_the_bar(self):
        # The shift by 7 that the block floating point replaced
        fixed = lambda frame_sum: np.full(np.shape(frame_sum), 7, dtype=np.int64)
        with mock.patch.object(comb, "frame_exponent", fixed):
            for amp in (65535, 8192):
                with self.subTest(amp=amp):
                    self.assertGreater(self.phase_errors(amp).max(), 2 * PHASE_BAR)


if __name__ == "__main__":
    unittest.main()
