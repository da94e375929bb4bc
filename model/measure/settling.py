#!/usr/bin/env python3
"""Settling guard G of a 1/32-bin step around its nominal instant."""

import numpy as np

from model import ideal
from model.measure import common, faults

PHASE_LIMIT = 0.001
FREQUENCY_LIMIT = 0.001
CHANGE = 16
HALF_SPAN = 768


def tone(freq, phase, frames, step=None):
    start = {0: dict(freq=freq, phase=phase, amp=65535, enable=1)}
    commits = [(0, start)] + ([(CHANGE, {0: dict(freq=freq + step)})] if step else [])
    return common.build(frames, commits, name="settling")


def guard(model, freq, phase, step):
    """Samples from the nominal instant beyond which the step stays on the ideal step, before and after.

    The ideal step is the same tone synthesized at the old frequency
    throughout, and at the new one with its phase meeting the old at the
    commit frame. Both carry the bank's own ripple, which then cancels.
    """
    frames = CHANGE + 2 * common.FILTER_FRAMES + 4
    stepped = common.run(model, tone(freq, phase, frames, step))[0].output
    old = common.run(model, tone(freq, phase, frames))[0].output
    new_phase = (phase - step * CHANGE * common.HOP) & common.MASK32
    new = common.run(model, tone(freq + step, new_phase, frames))[0].output

    instant = CHANGE * common.HOP + ideal.DELAY
    samples = np.arange(stepped.size)
    reference = np.where(samples < instant, old, new)
    phase_error = np.degrees(np.angle(stepped * np.conj(reference)))
    advance = lambda y: np.angle(y[1:] * np.conj(y[:-1]))
    frequency_error = np.abs(advance(stepped) - np.where(samples[1:] < instant, advance(old), advance(new)))
    step_size = 2 * np.pi * abs(step) / 2.0 ** 32
    outside = np.abs(phase_error) > PHASE_LIMIT
    outside[1:] |= frequency_error > FREQUENCY_LIMIT * step_size
    outside[1:] |= np.abs(phase_error[1:]) > PHASE_LIMIT

    valid = slice(common.FILTER_FRAMES * common.HOP, stepped.size)
    late = samples[valid][outside[valid]]
    if late.size and (late.max() >= stepped.size - common.HOP or late.min() <= valid.start):
        return np.inf, np.inf
    before = instant - late[late < instant].min() if (late < instant).any() else 0
    after = late[late >= instant].max() - instant + 1 if (late >= instant).any() else 0
    return before, after


def main():
    options = common.arguments(__doc__)
    report = common.Report("settling guard", options)
    model = faults.model(options.fault)
    rng = np.random.default_rng(21)
    results = []
    for case in range(6 if options.quick else 48):
        # The references start in the home bin of their own frequency, so
        # both frequencies must have the stepped tone's bin as their nearest.
        offset = rng.uniform(-0.5 + 1 / 32, 0.5 - 1 / 32)
        freq = common.freq_word(int(rng.integers(-120, 120)) + offset)
        phase = int(rng.integers(0, 1 << 32))
        step = common.STEP if case % 2 == 0 else -common.STEP
        results.append(guard(model, freq, phase, step) + (offset, step))

    results = np.array(results)
    worst = int(np.argmax(np.maximum(results[:, 0], results[:, 1])))
    settle = max(results[worst, 0], results[worst, 1])
    report.figure("settling guard G", settle, HALF_SPAN, "samples")
    if np.isfinite(settle):
        window = common.HOP + 2 * settle
        report.note(f"G = {settle:.0f} samples = {settle / common.HOP:.2f} frames = "
                    f"{settle / common.SAMPLE_RATE * 1e9:.0f} ns, largest before the instant "
                    f"{results[:, 0].max():.0f}, after {results[:, 1].max():.0f}")
        report.note(f"shortest window one frame plus 2G = {window:.0f} samples = {window / common.HOP:.2f} frames "
                    f"= {window / common.SAMPLE_RATE * 1e6:.3f} us = {int(np.ceil(window / 4))} control clocks")
    report.note(f"worst at offset {results[worst, 2]:+.4f} bin, step {int(results[worst, 3]):+d}, "
                f"{len(results)} steps")
    report.finish()


if __name__ == "__main__":
    main()
