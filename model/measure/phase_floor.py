#!/usr/bin/env python3
"""Phase floor of quantization alone, for the cases that miss the 0.01 degree bar.

Each case is rebuilt from the seeds of grid_phase.py or phase_continuity.py.
Its applied tones are synthesized again in floating point, rounded at one
place only, and measured as in those scripts.
"""

import argparse
import sys
from types import SimpleNamespace

import numpy as np

from model import comb
from model.measure import common, faults, grid_phase, phase_continuity

# The floating-point chain must follow the bit-exact model to within its
# rounding, which is about 2^-9 of the signal for a full comb.
MODEL_LIMIT = 0.01
DAC_FULL_SCALE = 8191


def float_model(skew=0.0):
    """A model copy whose tone stage gives exact u and v, with weights kept as fractions."""
    module = faults.fresh_model()

    def tone_output(phi, a, b, delta):
        angle = 2 * np.pi * module.unsigned32(phi) / 2.0 ** 32 + skew
        turn = 2 * np.pi * module.signed(delta, 16) / 65536
        p = a * np.exp(1j * angle)
        q = b * np.exp(1j * (angle + turn))
        return ((p + q).real, (p + q).imag), ((p - q).real, (p - q).imag)

    module.tone_output = tone_output
    module.weigh = lambda c, w: c * w / 65536
    module._check = lambda *args, **kwargs: None
    return module


def exact_bins(module, case, frames):
    """X of every frame from exact tone parts, as a complex (frames, 256) array."""
    stage = module.ToneStage()
    schedule = module.Schedule((frame, module.HostTable.from_shadow(shadow)) for frame, shadow in case.commits)
    u = np.zeros((frames, module.BINS), dtype=np.complex128)
    v = np.zeros_like(u)
    for frame in range(frames):
        table, generation = schedule.active(frame)
        beats = stage.step(table, generation, frame)
        rows = np.full(module.TONES, frame)
        other = beats["other_valid"] == 1
        for total, home, extra in ((u, "home_u", "other_u"), (v, "home_v", "other_v")):
            np.add.at(total, (rows, beats["home"]), beats[home][0] + 1j * beats[home][1])
            np.add.at(total, (rows[other], beats["other"][other]),
                      (beats[extra][0] + 1j * beats[extra][1])[other])
    mirror = (module.BINS - np.arange(module.BINS)) % module.BINS
    return u + np.conj(v[:, mirror])


def ifft_input(bins, exponent, first_frame=0):
    """Xs rounded to whole words as the read-out does, with the same dither."""
    frames = bins.shape[0]
    word = comb.dither_word(first_frame + np.arange(frames)[:, np.newaxis], np.arange(comb.BINS // 2))
    word = np.concatenate([word, word >> 16], axis=1)
    shift = exponent[:, np.newaxis].astype(np.float64)
    scaled = bins / 2.0 ** shift
    positive = shift > 0
    fraction_re = np.where(positive, (word & 0xFF) % 2.0 ** np.maximum(shift, 0) / 2.0 ** shift, 0.5)
    fraction_im = np.where(positive, ((word >> 8) & 0xFF) % 2.0 ** np.maximum(shift, 0) / 2.0 ** shift, 0.5)
    return np.floor(scaled.real + fraction_re) + 1j * np.floor(scaled.imag + fraction_im)


def synthesis(words, exponent, module):
    """Filter output y in floating point from Xs words and their exponents."""
    frames = words.shape[0]
    x = np.fft.ifft(words, axis=1) * module.BINS * 2.0 ** exponent[:, np.newaxis]
    history = module.TAPS_PER_PHASE - 1
    padded = np.vstack([np.zeros((history, module.BINS), dtype=np.complex128), x])
    r = np.arange(module.HOP)
    y = np.zeros((frames, module.HOP), dtype=np.complex128)
    for i in range(module.TAPS_PER_PHASE):
        taps = module._PROTOTYPE[i * module.HOP + r].astype(np.float64)
        columns = (i * module.HOP + r) % module.BINS
        y += taps * padded[history - i:history - i + frames][:, columns]
    return y.reshape(-1) / 2.0 ** module.Y_SHIFT


def dac_words(y):
    """y at the largest gain that does not clip, rounded to 14-bit words."""
    peak = max(np.abs(y.real).max(), np.abs(y.imag).max(), 1)
    gain = min(65535, int(DAC_FULL_SCALE * 65536 // peak))
    scale = gain / 65536
    return np.floor(y.real * scale + 0.5) + 1j * np.floor(y.imag * scale + 0.5), gain


def worst(output, trace, count, starts, length):
    """Largest phase error over the tones in each window."""
    errors = common.tone_phase_errors(SimpleNamespace(output=output), trace, count, starts, length)
    return np.abs(errors).max(axis=0)


def floor_case(name, case, count, windows, length, skew):
    model = faults.model()
    result, trace = common.run(model, case)
    starts = windows(result, trace)
    frames = case.frames
    live = np.arange(frames * model.HOP) >= model.MUTED_FRAMES * model.HOP
    exact = float_model(skew)
    bins = exact_bins(exact, case, frames)
    words = ifft_input(bins, result.exponent)

    model_words, _ = dac_words(result.output)
    ideal = common.trace_reference(trace, result.output.size)
    ideal_words, gain = dac_words(np.where(live, ideal, 0))
    chains = {
        "bit-exact model at y": result.output,
        "bit-exact model at the DAC words": model_words,
        "exact chain, no rounding": np.where(live, synthesis(bins / 2.0 ** result.exponent[:, np.newaxis],
                                                             result.exponent, exact), 0),
        "exact tones rounded to the DAC words": ideal_words,
        "exact tones rounded at the IFFT input": np.where(live, synthesis(words, result.exponent, exact), 0),
    }

    exponent = result.exponent[starts[0] // model.HOP]
    print(f"{name}: {count} tones, window {length} samples, frame exponent {int(exponent)}, DAC gain {gain}")
    for label, output in chains.items():
        values = ", ".join(f"{value:.4f}" for value in worst(output, trace, count, starts, length))
        print(f"  {label}: {values} degree (before, after)")

    model_y = result.output[live]
    distance = np.sqrt(np.mean(np.abs(chains["exact chain, no rounding"][live] - model_y) ** 2)
                       / np.mean(np.abs(model_y) ** 2))
    print(f"  exact chain against the model at y: {distance:.2e} rms of the signal")
    return distance


def image_levels(skew):
    """Images of one tone on a bin centre at 2 to 8 bins, in dB, from the exact chain."""
    tones = {0: dict(freq=common.freq_word(5.0), phase=0, amp=65535, enable=1)}
    frames = 3 * common.FILTER_FRAMES + 64
    case = common.build(frames, [(0, tones)], name="one tone")
    model = faults.model()
    result, _ = common.run(model, case)
    exact = float_model(skew)
    bins = exact_bins(exact, case, frames)
    y = synthesis(bins / 2.0 ** result.exponent[:, np.newaxis], result.exponent, exact)
    offsets = np.array([-8, -6, -4, -2, 2, 4, 6, 8])
    values = common.components(y, 2 * common.FILTER_FRAMES * common.HOP, 64 * common.HOP,
                               (5.0 + np.concatenate(([0], offsets))) / 256)
    levels = common.decibels(values[1:] / values[0])
    print("one tone at bin 5: images at " + ", ".join(f"{offset:+d} bins {level:.1f} dB"
                                                       for offset, level in zip(offsets, levels)))


def cases():
    """The three cases that miss the bar, rebuilt with their scripts' seeds and windows."""
    rng = np.random.default_rng(12)
    change = grid_phase.WINDOW_FRAMES + 2 * common.FILTER_FRAMES
    eight = [grid_phase.grid_tones(rng, 8, 32, (65535, 8192)) for run in range(8)]
    full_comb = grid_phase.grid_tones(rng, common.TONES, 2, (65535,))

    def grid_case(name, tones):
        count = len(tones)
        retune = {tone: dict(freq=tones[tone]["freq"] + 12345 * (1 if tone % 4 < 2 else -1))
                  for tone in range(count) if tone % 3 != 2}
        frames = change + 1 + common.FILTER_FRAMES + grid_phase.WINDOW_FRAMES + 2
        length = grid_phase.WINDOW_FRAMES * common.HOP
        starts = (change * common.HOP - length, (change + 1 + common.FILTER_FRAMES) * common.HOP)
        case = common.build(frames, [(0, tones), (change, retune)], name=name)
        return name, case, count, lambda result, trace: starts, length

    for run in range(8):
        yield grid_case(f"eight tones, quiet among loud, run {run}", eight[run])
    yield grid_case("128-tone comb on bin centres", full_comb)

    rng = np.random.default_rng(11)
    for kind in phase_continuity.KINDS.values():
        plan = phase_continuity.Plan(16, rng)
        for tone in range(16):
            kind(plan, tone)
    window_frames = 256
    commit = window_frames + 2 * common.FILTER_FRAMES
    plan = phase_continuity.table_commit(rng, commit)
    frames = commit + 2 * 16 + common.FILTER_FRAMES + window_frames + 16
    case = plan.case("table commit, 128 tones", frames)
    length = window_frames * common.HOP

    def windows(result, trace):
        settled = max(common.settled_frame(result, trace), commit + 1)
        return commit * common.HOP - length, (settled + common.FILTER_FRAMES) * common.HOP

    yield "table commit, 128 tones", case, common.TONES, windows, length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--phase-skew", type=float, default=0.0,
                        help="radians added to every exact tone, a planted fault for the self-check")
    options = parser.parse_args()

    image_levels(options.phase_skew)
    distance = 0.0
    for name, case, count, windows, length in cases():
        distance = max(distance, floor_case(name, case, count, windows, length, options.phase_skew))
    if not distance < MODEL_LIMIT:
        print(f"FAIL phase floor: the exact chain is {distance:.2e} rms from the model (limit {MODEL_LIMIT})")
        sys.exit(1)
    print(f"PASS phase floor: the exact chain is within {distance:.2e} rms of the model")


if __name__ == "__main__":
    main()
