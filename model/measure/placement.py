#!/usr/bin/env python3
"""Frequency placement of random tones over a long record."""

import numpy as np

from model import ideal
from model.measure import common, faults

BAR = 0.1
REQUIREMENT = 1.0
WINDOW_FRAMES = 16


TONES_PER_RUN = 16


def random_comb(rng, frames):
    # A full comb leaves each tone about ten bits, and the rounding then
    # limits the slope fit, so we place the random tones sixteen at a time.
    tones = {tone: dict(freq=int(rng.integers(-(1 << 31), 1 << 31)), phase=int(rng.integers(0, 1 << 32)),
                        amp=65535, gamma=int(rng.integers(-3000, 3000)),
                        delta=int(rng.integers(-3000, 3000)), enable=1)
             for tone in range(TONES_PER_RUN)}
    return common.build(frames, [(0, tones)], name="random tones")


def frequency_errors(output, reference, freqs, start, length):
    """Slope of each tone's demodulated phase against the ideal's, in Hz."""
    window = WINDOW_FRAMES * common.HOP
    starts = np.arange(start, start + length - window + 1, window // 2)
    frequencies = common.cycles(freqs)
    phases = np.array([np.angle(common.components(output, first, window, frequencies)
                                / common.components(reference, first, window, frequencies))
                       for first in starts])
    centres = starts + window / 2
    slopes = np.polyfit(centres, np.unwrap(phases, axis=0), 1)[0]
    return slopes / (2 * np.pi) * common.SAMPLE_RATE


def main():
    options = common.arguments(__doc__)
    report = common.Report("frequency placement", options)
    model = faults.model(options.fault)
    rng = np.random.default_rng(3)
    length = (512 if options.quick else 1024) * common.HOP
    start = 2 * common.FILTER_FRAMES * common.HOP
    errors = []
    freqs = []
    for _ in range(1 if options.quick else common.TONES // TONES_PER_RUN):
        case = random_comb(rng, (start + length) // common.HOP + 2)
        result, _ = common.run(model, case)
        freqs += list(case.commits[0][1]["freq"][:TONES_PER_RUN])
        errors += list(frequency_errors(result.output, ideal.synthesize(case), freqs[-TONES_PER_RUN:],
                                        start, length))
    errors = np.array(errors)
    worst = int(np.argmax(np.abs(errors)))
    report.figure("largest placement error", abs(errors[worst]), BAR, "Hz")
    report.figure("largest placement error, requirement", abs(errors[worst]), REQUIREMENT, "Hz")
    report.note(f"tone {worst} at {common.cycles(freqs[worst]) * common.SAMPLE_RATE / 1e6:+.6f} MHz, "
                f"record {length} samples ({length / common.SAMPLE_RATE * 1e6:.0f} us), "
                f"rms over {errors.size} tones {np.sqrt(np.mean(errors ** 2)):.2e} Hz")
    report.finish()


if __name__ == "__main__":
    main()
