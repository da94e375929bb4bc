#!/usr/bin/env python3
"""Headroom: the largest value at every checked node over the worst register contents."""

import os

import numpy as np

from model import scenario
from model.measure import common, faults

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")

# Node, its bound, whether the bound itself is allowed, and the register that holds it
NODES = (
    ("tone u", 65537, True, "18-bit signed", 131071),
    ("tone v", 65537, True, "18-bit signed", 131071),
    ("tone |u|+|v|", 103623, True, "", None),
    ("tone parts", 103626, True, "", None),
    ("U", 128 * 65538, True, "25-bit signed", (1 << 24) - 1),
    ("V", 128 * 65538, True, "25-bit signed", (1 << 24) - 1),
    ("S", 18759680, True, "25-bit unsigned", (1 << 25) - 1),
    ("S threshold", 130048 << 8, True, "", None),
    ("e", 8, True, "5-bit signed", 15),
    ("Xs", 130560, True, "18-bit signed per part", 131071),
    ("IFFT stage 1 sum", 130700, False, "18-bit signed", 131071),
    ("IFFT stage 1 rotation", 130700, False, "18-bit signed", 131071),
    ("IFFT stage 2 sum", 130700, False, "18-bit signed", 131071),
    ("IFFT stage 2 rotation", 130700, False, "18-bit signed", 131071),
    ("IFFT stage 3 sum", 130700, False, "18-bit signed", 131071),
    ("IFFT stage 3 rotation", 130700, False, "18-bit signed", 131071),
    ("IFFT stage 4 sum", 130700, False, "18-bit signed", 131071),
    ("filter x'", 0, True, "", None),
    ("filter accumulator", 15_535_000_000, False, "35-bit signed", (1 << 34) - 1),
    ("y", 30_350_000, False, "26-bit signed", (1 << 25) - 1),
    ("output product", 1 << 41, False, "42-bit signed", (1 << 41) - 1),
)


def record_nodes(model):
    """Make the copy's node checks keep the largest value at each node instead of raising."""
    largest = {}

    def recording(node, values, bound, where, below=False):
        values = np.asarray(values)
        if values.size:
            # The exponent is checked twice, as S against its last threshold and as e itself
            if node == "e" and bound != model.EXPONENT_MAX:
                node = "S threshold"
            largest[node] = max(largest.get(node, -np.inf), float(values.max()))

    model._check = recording
    return largest


def scan_tone_stage(model, largest, rng, quick):
    """Largest |u| + |v| of one tone over phases and delta, at both gamma limits."""
    phases = rng.integers(0, 1 << 32, 1 << (12 if quick else 14))
    deltas = np.concatenate([np.arange(-32768, 32768, 256 if quick else 64),
                             np.arange(16384 - 64, 16384 + 65), np.arange(-16384 - 64, -16384 + 65)])
    worst = (-np.inf,)
    for gamma in (32767, -32768):
        worst = max(worst, scan(model, largest, gamma, deltas, phases))

    # Then many more phases close to the worst delta found
    phases = rng.integers(0, 1 << 32, 1 << (14 if quick else 18))
    deltas = np.clip(np.arange(worst[2] - 8, worst[2] + 9), -32768, 32767)
    worst = max(worst, scan(model, largest, worst[1], deltas, phases))
    largest["tone |u|+|v|"] = max(largest.get("tone |u|+|v|", -np.inf), worst[0])
    return worst


def scan(model, largest, gamma, deltas, phases):
    worst = (-np.inf,)
    a, b = model.amplitude_terms(65535, gamma)
    for first in range(0, deltas.size, 64):
        delta = deltas[first:first + 64, np.newaxis]
        (u_re, u_im), (v_re, v_im) = model.tone_output(phases, a, b, delta)
        total = np.hypot(u_re, u_im) + np.hypot(v_re, v_im)
        index = np.unravel_index(np.argmax(total), total.shape)
        if total[index] > worst[0]:
            worst = (float(total[index]), gamma, int(delta[index[0], 0]), int(phases[index[1]]))
        component = max(np.abs(u_re).max(), np.abs(u_im).max(), np.abs(v_re).max(), np.abs(v_im).max())
        for node in ("tone u", "tone v"):
            largest[node] = max(largest.get(node, -np.inf), float(component))
    return worst


def one_bin(amp, gamma, delta, phase=0, position=10.0, crossing=False):
    """128 equal tones in one bin and in phase, optionally stepped across the threshold."""
    freq = common.freq_word(position + (0.5625 if crossing else 0))
    tones = {tone: dict(freq=freq, phase=phase, amp=amp, gamma=gamma, delta=delta, enable=1)
             for tone in range(common.TONES)}
    commits = [(0, tones)]
    if crossing:
        commits.append((4, {tone: dict(freq=freq + common.STEP) for tone in range(common.TONES)}))
    return commits


def spread(amp, gamma, delta):
    """128 tones on the even bin centres, which stay in phase every frame."""
    return [(0, {tone: dict(freq=common.freq_word(2 * tone - 128), phase=0, amp=amp, gamma=gamma, delta=delta,
                            enable=1) for tone in range(common.TONES)})]


def random_corrections(rng):
    return [(0, {tone: dict(freq=common.freq_word(10), phase=0, amp=65535,
                            gamma=int(rng.choice([-32768, 32767])), delta=int(rng.integers(-32768, 32768)),
                            enable=1) for tone in range(common.TONES)})]


def cases(quick, rng):
    deltas = (0, 16384, -16384, 32767) if quick else tuple(range(-32768, 32768, 2048)) + (32767, 16384)
    for gamma in (32767, -32768):
        for delta in deltas:
            yield f"one bin, gamma {gamma}, delta {delta}", one_bin(65535, gamma, delta)
        yield f"spread, gamma {gamma}", spread(65535, gamma, 16384)
        yield f"one bin crossing, gamma {gamma}", one_bin(65535, gamma, 16384, crossing=True)
    yield "random delta, gamma at a limit", random_corrections(rng)
    if not quick:
        for phase in (0x20000000, 0x60000000):
            yield f"one bin, phase {phase:#x}", one_bin(65535, 32767, 16384, phase=phase)
        yield "bin 128", one_bin(65535, 32767, 16384, position=-128)


def main():
    options = common.arguments(__doc__)
    report = common.Report("headroom", options)
    model = faults.model(options.fault)
    largest = record_nodes(model)
    rng = np.random.default_rng(9)
    frames = 40

    worst = scan_tone_stage(model, largest, rng, options.quick)
    report.note(f"tone-stage scan: |u|+|v| reaches {worst[0]:.2f} at gamma {worst[1]}, delta {worst[2]}, "
                f"phase {worst[3]:#010x}")
    runs = [(name, common.build(frames, commits, gain=65535, name=name)) for name, commits in cases(options.quick, rng)]
    runs.append(("scan worst, one bin", common.build(frames, one_bin(65535, worst[1], worst[2], phase=worst[3]),
                                                     gain=65535)))
    runs.append(("headroom.scn", scenario.load(os.path.join(CASES, "headroom.scn"))))
    for name, case in runs:
        case.gain = 65535
        common.run(model, case)

    report.note(f"{'node':24} {'largest':>16} {'bound':>16} {'of bound':>9}  register")
    for node, bound, inclusive, register, limit in NODES:
        value = largest.get(node)
        if value is None:
            report.figure(f"{node}: never checked", np.inf, bound, "")
            continue
        report.figure(node, value, bound, "", inclusive=inclusive)
        share = f"{100 * value / bound:8.2f}%" if bound else "       --"
        room = f"{register}, {100 * value / limit:.1f}% of {limit}" if limit else ""
        report.note(f"{node:24} {value:16.1f} {bound:16} {share}  {room}")
    report.finish()


if __name__ == "__main__":
    main()
