#!/usr/bin/env python3
"""Spurs: error against the ideal corrected comb at every tone's frequency."""

import copy

import numpy as np

from model import ideal
from model.measure import common, faults

BAR = -60.0
AMPLITUDE = 65535


def random_phases(rng, count=common.TONES):
    return rng.integers(0, 1 << 32, count)


def static_case(name, freqs, phases, frames, gammas=None, deltas=None, steps=()):
    """All tones start at frame 0. steps are (frame, tone, new position in bins)."""
    gammas = np.zeros(len(freqs), dtype=int) if gammas is None else gammas
    deltas = np.zeros(len(freqs), dtype=int) if deltas is None else deltas
    start = {tone: dict(freq=freqs[tone], phase=phases[tone], amp=AMPLITUDE, gamma=gammas[tone],
                        delta=deltas[tone], enable=1) for tone in range(len(freqs))}
    commits = [(0, start)]
    for frame in sorted({frame for frame, _, _ in steps}):
        commits.append((frame, {tone: dict(freq=common.freq_word(position))
                                for when, tone, position in steps if when == frame}))
    return common.build(frames, commits, name=name)


def grid(rng, frames):
    # Two-bin spacing puts every tone's first images on its neighbours
    freqs = [common.freq_word(2 * k - 128 + 0.3125) for k in range(common.TONES)]
    return static_case("grid", freqs, random_phases(rng), frames)


def random_tones(rng, frames):
    while True:
        positions = rng.uniform(-128, 128, common.TONES)
        ordered = np.sort(positions)
        if np.diff(np.concatenate([ordered, [ordered[0] + 256]])).min() > 0.1:
            break
    freqs = [common.freq_word(position) for position in positions]
    return static_case("random", freqs, random_phases(rng), frames)


def clustered(rng, frames):
    # Four tones in each of 32 bins that form mirror pairs, so every tone sits
    # on another's mirror frequency, where its correction image lands.
    bins = rng.choice(np.arange(2, 127), 16, replace=False)
    positions = [sign * b + offset for b in bins for sign in (1, -1)
                 for offset in (-0.375, -0.125, 0.125, 0.375)]
    freqs = [common.freq_word(position) for position in positions]
    gammas = rng.integers(-3000, 3001, common.TONES)
    deltas = rng.integers(-3000, 3001, common.TONES)
    return static_case("clustered", freqs, random_phases(rng), frames, gammas, deltas)


def correction_limits(rng, frames):
    freqs = [common.freq_word(2 * k - 128 + 0.21 + 0.05 * (k % 7)) for k in range(common.TONES)]
    limits = [(32767, 0), (-32768, 0), (32767, 32767), (-32768, -32768), (32767, -32768),
              (-32768, 32767), (0, 32767), (0, -32768), (20000, 16384), (-20000, -16384)]
    gammas = np.array([limits[k % len(limits)][0] for k in range(common.TONES)])
    deltas = np.array([limits[k % len(limits)][1] for k in range(common.TONES)])
    return static_case("corrections at limits", freqs, random_phases(rng), frames, gammas, deltas)


def in_phase(rng, frames):
    # Even bin centres repeat their phase every frame, so the comb stays in phase
    freqs = [common.freq_word(2 * k - 128) for k in range(common.TONES)]
    return static_case("in phase", freqs, np.zeros(common.TONES, dtype=int), frames)


def walked(name, offsets, frames, step_frames):
    """Tones on alternate sides of their bins, walked out by ordinary steps.

    Tone k sits in bin 2k - 128 (+1 for odd k) at offset +-offsets[0] and
    takes offsets[i] at frame step_frames[i - 1]. Two-bin spacing puts each
    tone's nearest image on a neighbour.
    """
    signs = np.where(np.arange(common.TONES) % 2 == 0, 1, -1)
    centres = 2 * np.arange(common.TONES) - 128 + (signs < 0)
    steps = [(frame, tone, centres[tone] + signs[tone] * offset)
             for tone in range(common.TONES) for frame, offset in zip(step_frames, offsets[1:])]
    freqs = [common.freq_word(centres[tone] + signs[tone] * offsets[0]) for tone in range(common.TONES)]
    phases = np.random.default_rng(len(name)).integers(0, 1 << 32, common.TONES)
    return static_case(name, freqs, phases, frames, steps=steps)


def edges(rng, frames):
    return walked("+-0.5625 bin", (0.46875, 0.5, 0.53125, 0.5625), frames, (1, 2, 3))


def after_crossing(rng, frames):
    # 0.59375 bin starts a crossing at frame 3, and the step to 0.625 comes
    # after the crossfade has ended
    return walked("+-0.625 bin after crossing", (0.5, 0.53125, 0.5625, 0.59375, 0.625), frames,
                  (1, 2, 3, 24))


LONG_CASES = (grid, random_tones, clustered, correction_limits, in_phase, edges, after_crossing)


def held_at_limit(rng, frames):
    # Just below 0.625 bin, so that the comb does not repeat and the image at
    # 1.375 bin stands out from the rounding of the bins
    return walked("+-0.625 bin held in its bin", (0.46875, 0.5, 0.53125, 0.5625, 0.59375, 0.625 - 2 ** -12),
                  frames, (1, 2, 3, 4, 5))


def long_record(model, case, start, length, report):
    """Worst error at every tone frequency and mirror, relative to a tone, on y and on the DAC words."""
    result, _ = common.run(model, case)
    reference = ideal.synthesize(case)
    dac, gain = common.dac_output(model, result, case)

    freqs = case.commits[-1][1]["freq"]
    frequencies = np.concatenate([common.cycles(freqs), -common.cycles(freqs)])
    window_sum = common.blackman_harris(length).sum()
    nominal = AMPLITUDE / 2 * np.array([common.passband(int(word)) for word in freqs]) * window_sum
    nominal = np.concatenate([nominal, nominal])

    figures = {}
    for name, signal, ideal_signal, scale in (("y", result.output, reference, 1.0),
                                              ("DAC", dac, ideal.dac_scale(reference, gain), gain / 65536)):
        error = common.components(signal - ideal_signal, start, length, frequencies)
        level = common.decibels(error / (nominal * scale))
        figures[name] = (level.max(), int(np.argmax(level)))
    worst, index = figures["DAC"]
    tone = index % common.TONES
    where = "mirror of tone" if index >= common.TONES else "tone"
    report.figure(f"{case.name}, DAC words", worst, BAR, "dBc")
    report.note(f"worst at {where} {tone} ({frequencies[index] * 256:+.4f} bin), "
                f"y {figures['y'][0]:.1f} dBc, gain {gain}")

    # The same run without that tone tells its own error from the other tones'
    alone = copy.deepcopy(case)
    for _, shadow in alone.commits:
        shadow["enable"][tone] = 0
    others = common.run(model, alone)[0].output - ideal.synthesize(alone)
    level = common.decibels(common.components(others, start, length, frequencies[index]) / nominal[index])
    report.note(f"there without tone {tone}: y {level[0]:.1f} dBc")


CROSSING_START = 20


def crossing_case(quick):
    """Crossing tones with static tones on the images of both their bins.

    Every crossing tone walks to 0.5625 bin by host steps and then crosses
    at 0.59375 bin, half of them after a host commit and half after a
    tracking update.
    """
    count = 8 if quick else 32
    positions = []
    static = []
    tracking = []
    steps = []
    for tone in range(count):
        sign = 1 if tone % 2 == 0 else -1
        centre = 8 * tone - 124
        positions.append(centre + sign * 0.46875)
        for frame, offset in ((1, 0.5), (2, 0.53125), (3, 0.5625)):
            steps.append((frame, tone, centre + sign * offset))
        if (tone // 2) % 2:
            tracking.append((CROSSING_START, tone, sign * common.STEP))
        else:
            steps.append((CROSSING_START, tone, centre + sign * 0.59375))
        static += [centre + sign * 0.59375 - 2, centre + sign * 0.59375 + 2]
    freqs = [common.freq_word(position) for position in positions + static]
    frames = CROSSING_START + 16 + 2 * common.FILTER_FRAMES + 16
    phases = np.random.default_rng(7).integers(0, 1 << 32, len(freqs))
    case = static_case("during crossings", freqs, phases, frames, steps=steps)
    return case, tracking, list(range(count, len(freqs)))


def during_crossings(model, report, quick, fault):
    """Sliding 16-frame window over the crossings, at the static tones' frequencies.

    The error is taken against the same comb with the crossing rule switched
    off in a second copy, so that it holds what the crossings add. Against
    the floating-point ideal the abrupt 1/32-bin steps of the reference
    would dominate, because their phase has a kink that the bank rounds off.
    """
    case, tracking, static = crossing_case(quick)
    result, trace = common.run(model, case, tracking)
    uncrossed = faults.model(fault)
    uncrossed.CROSSING_OFFSET = (1 << 31) - 1
    reference = common.run(uncrossed, case, tracking)[0].output
    if np.array_equal(result.other_valid, np.zeros_like(result.other_valid)):
        raise RuntimeError("no tone crossed")

    length = 16 * common.HOP
    window_sum = common.blackman_harris(length).sum()
    freqs = trace.freq[-1, static]
    frequencies = common.cycles(freqs)
    nominal = AMPLITUDE / 2 * np.array([common.passband(int(word)) for word in freqs]) * window_sum

    error = result.output - reference
    first = (CROSSING_START - 8) * common.HOP + ideal.DELAY
    last = (CROSSING_START + 16 + 8) * common.HOP + ideal.DELAY + length
    worst = -np.inf
    for start in range(first, last - length + 1, common.HOP // 2):
        level = common.decibels(common.components(error, start, length, frequencies) / nominal)
        if level.max() > worst:
            worst, where = level.max(), (start, static[int(np.argmax(level))])
    report.figure("during crossings, added by the crossings, y", worst, BAR, "dBc")
    report.note(f"worst at static tone {where[1]}, 16-frame window from sample {where[0]}")


def main():
    options = common.arguments(__doc__)
    report = common.Report("spurs", options)
    model = faults.model(options.fault)
    rng = np.random.default_rng(2024)
    length = 1 << (14 if options.quick else 16)
    start = 40 * common.HOP + ideal.DELAY
    frames = (start + length) // common.HOP + 2
    cases = LONG_CASES[:2] + LONG_CASES[5:] if options.quick else LONG_CASES
    for make in cases:
        long_record(model, make(rng, frames), start, length, report)
    during_crossings(model, report, options.quick, options.fault)

    # The crossing rule never leaves full weight at 0.625 bin, so we move the
    # threshold in this copy to see the bank alone at its usable offset.
    held = faults.model(options.fault)
    held.CROSSING_OFFSET = int(0.625 * common.BIN)
    long_record(held, held_at_limit(rng, frames), start, length, report)
    report.finish()


if __name__ == "__main__":
    main()
