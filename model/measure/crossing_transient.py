#!/usr/bin/env python3
"""Crossing transient: error during a crossing at constant frequency."""

import numpy as np

from model import ideal
from model.measure import common, faults

BAR = -40.0
CROSSING_START = 20


def crossing(rng, index):
    """One tone walked to just below the threshold, then one ordinary step across it.

    The step lands in the frame in which the crossing starts, and the
    frequency then stays constant. Both bins see the same step, so comparing
    with the same comb without crossings leaves the crossfade alone.
    """
    sign = 1 if index % 2 == 0 else -1
    centre = int(rng.integers(-120, 120))
    below = rng.uniform(0.53125, 0.5625)
    steps = [(1, below - 0.03125), (2, below), (CROSSING_START, below + 0.03125)]
    start = dict(freq=common.freq_word(centre + sign * (below - 0.0625)), phase=int(rng.integers(0, 1 << 32)),
                 amp=int(rng.choice([65535, 30000, 4000])), enable=1,
                 gamma=int(rng.integers(-4000, 4000)) if index % 3 else 0,
                 delta=int(rng.integers(-4000, 4000)) if index % 3 else 0)
    commits = [(0, {0: start})] + [(frame, {0: dict(freq=common.freq_word(centre + sign * offset))})
                                   for frame, offset in steps]
    frames = CROSSING_START + 16 + 2 * common.FILTER_FRAMES + 4
    return common.build(frames, commits, name=f"crossing {index}")


def main():
    options = common.arguments(__doc__)
    report = common.Report("crossing transient", options)
    model = faults.model(options.fault)
    uncrossed = faults.model(options.fault)
    uncrossed.CROSSING_OFFSET = (1 << 31) - 1
    rng = np.random.default_rng(5)

    worst = []
    for index in range(4 if options.quick else 32):
        case = crossing(rng, index)
        result, trace = common.run(model, case)
        if not result.other_valid[CROSSING_START:CROSSING_START + 16, 0].all():
            raise RuntimeError(f"{case.name}: the tone does not cross at frame {CROSSING_START}")
        reference = common.run(uncrossed, case)[0].output

        # Everything the crossing reaches, and the tone level around it
        span = slice(CROSSING_START * common.HOP, (CROSSING_START + 16 + common.FILTER_FRAMES) * common.HOP)
        carrier = np.sqrt(np.mean(np.abs(reference[span]) ** 2))
        transient = common.decibels(np.abs(result.output[span] - reference[span]).max() / carrier)

        # Against the floating-point ideal once the step itself has passed the filter
        settled = slice((CROSSING_START + common.FILTER_FRAMES) * common.HOP, span.stop)
        floating = common.trace_reference(trace, result.output.size)
        ideal_error = common.decibels(np.abs(result.output[settled] - floating[settled]).max() / carrier)
        worst.append((transient, ideal_error, index, int(trace.freq[CROSSING_START + 16, 0])))

    worst.sort(reverse=True)
    transient, ideal_error, index, freq = worst[0]
    report.figure("largest crossing transient", transient, BAR, "dBc")
    report.note(f"crossing {index}, ending at {common.cycles(freq) * 256:+.5f} bin, "
                f"{len(worst)} crossings, median {np.median([row[0] for row in worst]):.1f} dBc")
    report.note(f"against the floating-point ideal after the step: at most "
                f"{max(row[1] for row in worst):.1f} dBc")
    report.finish()


if __name__ == "__main__":
    main()
