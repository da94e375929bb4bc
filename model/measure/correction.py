#!/usr/bin/env python3
"""I/Q correction: step and monotonicity of delta and gamma, and image suppression."""

import numpy as np

from model.measure import common, faults

STEP_BAR = 0.1
FRACTIONS = (0, 1 << 18, 0x2D2D3)
AMPLITUDES = (65535, 8192)
MIXERS = ((0.5, 0.1), (2.0, 0.5), (-5.0, -1.0), (10.0, 2.0), (-30.0, 3.0), (60.0, -6.0))


def realized(model, amp, gamma, delta, fraction, points):
    """Phase skew of Q against I in degrees and the amplitude ratio Q/I, per setting.

    I and Q are what the tone stage puts out for the frame (I = 2 Re p,
    Q = 2 Im q), taken at points phases around the circle that share one
    phase fraction, as a tone on the frequency grid has them.
    """
    phi = (np.arange(points, dtype=np.int64) << 32) // points + fraction
    a, b = model.amplitude_terms(amp, gamma)
    a = np.asarray(a)[..., np.newaxis]
    b = np.asarray(b)[..., np.newaxis]
    delta = np.asarray(delta)[..., np.newaxis]
    (u_re, _), (v_re, _) = model.tone_output(phi, a, a, np.zeros_like(delta))
    (_, u_im), (_, v_im) = model.tone_output(phi, b, b, delta)
    carrier = np.exp(-2j * np.pi * phi / 2.0 ** 32)
    in_phase = ((u_re + v_re) * carrier).sum(axis=-1)
    quadrature = 1j * ((u_im - v_im) * carrier).sum(axis=-1)
    skew = np.degrees(np.angle(quadrature / in_phase))
    return skew, np.abs(quadrature) / np.abs(in_phase)


def sweep(model, values, gamma_sweep, amp, fraction, points):
    skews, ratios = [], []
    for first in range(0, values.size, 4096):
        chunk = values[first:first + 4096]
        gamma, delta = (chunk, 0) if gamma_sweep else (0, chunk)
        skew, ratio = realized(model, amp, gamma, delta, fraction, points)
        skews.append(np.broadcast_to(skew, chunk.shape))
        ratios.append(np.broadcast_to(ratio, chunk.shape))
    return np.concatenate(skews), np.concatenate(ratios)


def image_suppression(model, rng, report):
    """Tones through a modelled mixer of opposite imbalance, with and without correction."""
    tones = {}
    for index, (skew, gain_db) in enumerate(MIXERS * 2):
        ratio = 10 ** (gain_db / 20)
        corrected = index < len(MIXERS)
        tones[index] = dict(freq=common.freq_word(10 + 9 * index + rng.uniform(-0.3, 0.3)),
                            phase=int(rng.integers(0, 1 << 32)), amp=40000, enable=1,
                            gamma=round(65536 * (ratio - 1) / (ratio + 1)) if corrected else 0,
                            delta=round(65536 * skew / 360) if corrected else 0)
    length = 256 * common.HOP
    start = 2 * common.FILTER_FRAMES * common.HOP
    case = common.build((start + length) // common.HOP + 2, [(0, tones)], name="mixer")
    result, _ = common.run(model, case)

    report.note("image against tone after a mixer with the opposite imbalance:")
    report.note(f"{'mixer':>22}  {'uncorrected':>12}  {'corrected':>10}")
    for index, (skew, gain_db) in enumerate(MIXERS):
        levels = []
        for tone in (index + len(MIXERS), index):
            # The mixer turns Q by its phase error and scales it by its gain error
            mixed = result.y[0] + 1j * 10 ** (gain_db / 20) * np.exp(1j * np.radians(skew)) * result.y[1]
            frequency = common.cycles(tones[tone]["freq"])
            wanted, image = common.components(mixed, start, length, np.array([frequency, -frequency]))
            levels.append(common.decibels(image / wanted))
        report.note(f"{skew:+6.1f} degree {gain_db:+5.1f} dB  {levels[0]:9.1f} dB  {levels[1]:8.1f} dB")


def main():
    options = common.arguments(__doc__)
    report = common.Report("I/Q correction", options)
    model = faults.model(options.fault)
    points = 256
    if options.quick:
        values = np.concatenate([np.arange(start, start + 512) for start in (-32768, -16640, -512, 16128, 32256)])
    else:
        values = np.arange(-32768, 32768)
    nominal = 360.0 / 65536

    for amp in AMPLITUDES:
        for fraction in FRACTIONS:
            label = f"A = {amp}, fraction {fraction:#x}"
            skew, _ = sweep(model, values, False, amp, fraction, points)
            contiguous = np.diff(values) == 1
            steps = np.diff(np.unwrap(np.radians(skew)))[contiguous]
            steps = np.degrees(steps)
            report.figure(f"delta step, {label}", steps.max(), STEP_BAR, "degree")
            report.figure(f"delta smallest step, {label}", steps.min(), 0.0, "degree", below=False)
            deviation = np.abs(((skew - nominal * values) + 180) % 360 - 180).max()
            report.note(f"nominal {nominal:.5f} degree per LSB, largest departure from it {deviation:.5f} degree")

            _, ratio = sweep(model, values, True, amp, fraction, points)
            gain_steps = 20 * np.log10(ratio[1:][contiguous] / ratio[:-1][contiguous])
            report.figure(f"gamma largest rise of Q/I, {label}", gain_steps.max(), 1e-9, "dB")
            report.note(f"largest gamma step {-gain_steps.min():.6f} dB, "
                        f"{int((gain_steps == 0).sum())} of {gain_steps.size} steps leave Q/I unchanged")

    image_suppression(model, np.random.default_rng(4), report)
    report.finish()


if __name__ == "__main__":
    main()
