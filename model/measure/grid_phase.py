#!/usr/bin/env python3
"""Phase error of tones on the 2^12 frequency grid, and after a retune off it."""

import numpy as np

from model.measure import common, faults

BAR = 0.01
GRID = 1 << 12
WINDOW_FRAMES = 64
FRACTIONS = (0, 1 << 18, 1 << 17, 0x5A5A5)


def grid_tones(rng, count, spacing, amplitudes):
    """Tones on the grid, half of them on bin centres, with the worst and other phase fractions."""
    tones = {}
    for tone in range(count):
        centre = spacing * tone - 128 + int(rng.integers(0, spacing // 2))
        if tone % 2:
            freq = centre * common.BIN + GRID * int(rng.integers(-2000, 2000))
        else:
            freq = centre * common.BIN
        phase = (int(rng.integers(0, 1 << 13)) << 19) | FRACTIONS[tone % len(FRACTIONS)]
        tones[tone] = dict(freq=common.freq_word(freq / common.BIN), phase=phase,
                           amp=amplitudes[tone % len(amplitudes)], enable=1)
    return tones


def measure(model, name, tones, change, report):
    """Phase errors on the grid before the change and off it after, largest of each."""
    count = len(tones)
    retune = {tone: dict(freq=tones[tone]["freq"] + 12345 * (1 if tone % 4 < 2 else -1))
              for tone in range(count) if tone % 3 != 2}
    frames = change + 1 + common.FILTER_FRAMES + WINDOW_FRAMES + 2
    case = common.build(frames, [(0, tones), (change, retune)], name=name)
    result, trace = common.run(model, case)
    length = WINDOW_FRAMES * common.HOP
    before = change * common.HOP - length
    after = (change + 1 + common.FILTER_FRAMES) * common.HOP
    errors = np.abs(common.tone_phase_errors(result, trace, count, (before, after), length))
    for column, when in ((0, "on the grid"), (1, "after a retune off the grid")):
        worst = int(np.argmax(errors[:, column]))
        report.figure(f"{name}, {when}", errors[worst, column], BAR, "degree")
        report.note(f"tone {worst} at {common.cycles(trace.freq[0, worst]) * 256:+.6f} bin, "
                    f"amplitude {tones[worst]['amp']}, phase fraction {tones[worst]['phase'] & 0x7FFFF:#x}")


def main():
    options = common.arguments(__doc__)
    report = common.Report("grid phase", options)
    model = faults.model(options.fault)
    rng = np.random.default_rng(12)
    change = WINDOW_FRAMES + 2 * common.FILTER_FRAMES
    runs = 2 if options.quick else 8
    tones = {}
    for run in range(runs):
        for tone, fields in grid_tones(rng, 8, 32, (65535, 8192)).items():
            tones[len(tones)] = fields
    for run in range(runs):
        measure(model, f"eight tones, run {run}", {tone: tones[8 * run + tone] for tone in range(8)},
                change, report)
    if not options.quick:
        measure(model, "128-tone comb", grid_tones(rng, common.TONES, 2, (65535,)), change, report)
    report.finish()


if __name__ == "__main__":
    main()
