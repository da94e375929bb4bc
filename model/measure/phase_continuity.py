#!/usr/bin/env python3
"""Phase continuity: demodulated tone phase after every kind of retune."""

import numpy as np

from model.measure import common, faults

BAR = 0.01
CHANGE = 48
WINDOW_FRAMES = 32
SPACING = 15


class Plan:
    """Tones spread over the band, their host steps and tracking updates."""

    def __init__(self, count, rng):
        self.rng = rng
        self.start = {}
        self.steps = []
        self.tracking = []
        self.centres = [int(256 * tone / count) - 128 + int(rng.integers(0, 3)) for tone in range(count)]
        self.signs = [1 if tone % 2 == 0 else -1 for tone in range(count)]

    def tone(self, tone, position, gamma=0, delta=0):
        self.start[tone] = dict(freq=common.freq_word(position), phase=int(self.rng.integers(0, 1 << 32)),
                                amp=65535, gamma=gamma, delta=delta, enable=1)

    def host(self, frame, tone, **fields):
        self.steps.append((frame, tone, fields))

    def case(self, name, frames):
        commits = [(0, self.start)]
        for frame in sorted({frame for frame, _, _ in self.steps}):
            commits.append((frame, {tone: fields for when, tone, fields in self.steps if when == frame}))
        return common.build(frames, commits, name=name)


def at_edge(plan, tone):
    """Ordinary host steps from 0.46875 bin to 0.5625 bin in frames 1 to 3."""
    centre, sign = plan.centres[tone], plan.signs[tone]
    plan.tone(tone, centre + sign * 0.46875)
    for frame, offset in ((1, 0.5), (2, 0.53125), (3, 0.5625)):
        plan.host(frame, tone, freq=common.freq_word(centre + sign * offset))
    return common.freq_word(centre + sign * 0.5625), sign


def tracking_step(plan, tone):
    plan.tone(tone, plan.centres[tone] + plan.rng.uniform(-0.45, 0.45))
    step = int(plan.rng.integers(-common.STEP, common.STEP + 1)) if tone % 3 else plan.signs[tone] * common.STEP
    plan.tracking.append((CHANGE, tone, step))


def host_step(plan, tone):
    position = plan.centres[tone] + plan.rng.uniform(-0.45, 0.45)
    plan.tone(tone, position, gamma=int(plan.rng.integers(-2000, 2000)), delta=int(plan.rng.integers(-2000, 2000)))
    step = plan.signs[tone] * common.STEP if tone % 3 == 0 else int(plan.rng.integers(-common.STEP, common.STEP + 1))
    fields = dict(freq=common.freq_word(position) + step)
    if tone % 2:
        fields.update(amp=40000, gamma=int(plan.rng.integers(-2000, 2000)), delta=int(plan.rng.integers(-2000, 2000)))
    plan.host(CHANGE, tone, **fields)


def host_step_in_crossing(plan, tone):
    edge, sign = at_edge(plan, tone)
    plan.host(CHANGE, tone, freq=edge + sign * common.STEP)
    plan.host(CHANGE + 6, tone, freq=edge + 2 * sign * common.STEP)


def tracking_step_in_crossing(plan, tone):
    _, sign = at_edge(plan, tone)
    plan.tracking += [(CHANGE, tone, sign * common.STEP), (CHANGE + SPACING, tone, sign * common.STEP)]


def host_reversal(plan, tone):
    edge, sign = at_edge(plan, tone)
    plan.host(CHANGE, tone, freq=edge + sign * common.STEP)
    plan.host(CHANGE + 6, tone, freq=edge)


def tracking_reversal(plan, tone):
    _, sign = at_edge(plan, tone)
    plan.tracking += [(CHANGE, tone, sign * common.STEP), (CHANGE + SPACING, tone, -sign * common.STEP)]


def far_retune(plan, tone):
    plan.tone(tone, plan.centres[tone] + plan.rng.uniform(-0.45, 0.45))
    target = plan.centres[tone] + 8 * plan.signs[tone] + plan.rng.uniform(-0.45, 0.45)
    plan.host(CHANGE, tone, freq=common.freq_word(target))


def hold(plan, tone):
    plan.tone(tone, plan.centres[tone] + plan.rng.uniform(-0.5, 0.5))
    plan.host(CHANGE, tone, freq=plan.start[tone]["freq"])


KINDS = {
    "tracking step": tracking_step,
    "host step": host_step,
    "host step during a crossing": host_step_in_crossing,
    "tracking step during a crossing": tracking_step_in_crossing,
    "host reversal mid-crossing": host_reversal,
    "tracking reversal mid-crossing": tracking_reversal,
    "far retune": far_retune,
    "hold": hold,
}


def table_commit(rng, change):
    """A whole-table commit on a 128-tone comb, every tone an ordinary step or unchanged."""
    plan = Plan(common.TONES, rng)
    for tone in range(common.TONES):
        plan.tone(tone, rng.uniform(-128, 128))
        step = 0 if tone % 4 == 0 else int(rng.integers(-common.STEP, common.STEP + 1))
        plan.host(change, tone, freq=plan.start[tone]["freq"] + step, gamma=int(rng.integers(-1000, 1000)))
    return plan


def measure(model, name, plan, count, window_frames, report, change=CHANGE):
    frames = change + 2 * 16 + common.FILTER_FRAMES + window_frames + 16
    case = plan.case(name, frames)
    result, trace = common.run(model, case, plan.tracking)
    settled = max(common.settled_frame(result, trace), change + 1)
    length = window_frames * common.HOP
    after = (settled + common.FILTER_FRAMES) * common.HOP
    before = change * common.HOP - length
    if after + length > result.output.size or before < common.FILTER_FRAMES * common.HOP:
        raise RuntimeError(f"{name}: the record does not hold both windows (settled at frame {settled})")

    errors = common.tone_phase_errors(result, trace, count, (before, after), length)
    worst = int(np.argmax(np.abs(errors[:, 1])))
    report.figure(f"{name}, after", abs(errors[worst, 1]), BAR, "degree")
    report.note(f"tone {worst}, before {errors[worst, 0]:+.5f}, after {errors[worst, 1]:+.5f}, "
                f"largest change {np.abs(errors[:, 1] - errors[:, 0]).max():.5f} degree, "
                f"settled at frame {settled}")


def main():
    options = common.arguments(__doc__)
    report = common.Report("phase continuity", options)
    model = faults.model(options.fault)
    rng = np.random.default_rng(11)
    count = 4 if options.quick else 16
    for name, kind in KINDS.items():
        plan = Plan(count, rng)
        for tone in range(count):
            kind(plan, tone)
        measure(model, name, plan, count, WINDOW_FRAMES, report)
    window_frames = 64 if options.quick else 256
    change = window_frames + 2 * common.FILTER_FRAMES
    measure(model, "table commit, 128 tones", table_commit(rng, change), common.TONES, window_frames,
            report, change)
    report.finish()


if __name__ == "__main__":
    main()
