"""Directed tone-to-bins frames for the bin assembler testbench, with the model's Xs and e."""

import argparse
import os
import sys

import numpy as np

from model import comb, tables, vectors

ALPHA = np.concatenate(([0], tables.crossfade_weights().astype(np.int64)))
PART_NAMES = ("home_u", "home_v", "other_u", "other_v")
COMPONENT_LIMIT = 1 << 16


class Frame:
    """One frame of 128 beats, filled tone by tone."""

    def __init__(self):
        self.home = np.zeros(comb.TONES, dtype=np.int64)
        self.other = np.zeros(comb.TONES, dtype=np.int64)
        self.other_valid = np.zeros(comb.TONES, dtype=np.int64)
        self.parts = {name: np.zeros((2, comb.TONES), dtype=np.int64) for name in PART_NAMES}

    def put(self, tone, home, u, v, other=None, weight=0):
        """Place a tone in its home bin, or split it towards other with crossfade weight alpha(weight)."""
        self.home[tone] = home % comb.BINS
        if other is None:
            self.parts["home_u"][:, tone] = u
            self.parts["home_v"][:, tone] = v
            return
        self.other[tone] = other % comb.BINS
        self.other_valid[tone] = 1
        for name, value in (("u", u), ("v", v)):
            moved = comb.weigh(ALPHA[weight], np.asarray(value, dtype=np.int64))
            self.parts["home_" + name][:, tone] = np.asarray(value) - moved
            self.parts["other_" + name][:, tone] = moved


def random_tone(rng, amp_low=200, amp_high=65535):
    amp = rng.integers(amp_low, amp_high + 1)
    a, b = comb.amplitude_terms(amp, rng.integers(-3000, 3001))
    phi = rng.integers(0, 1 << 32)
    delta = rng.integers(-2000, 2001)
    u, v = comb.tone_output(np.int64(phi), a, b, delta)
    return np.array(u, dtype=np.int64), np.array(v, dtype=np.int64)


def random_crossing(rng, home):
    direction = rng.choice((-1, 1))
    return home + direction, int(rng.integers(1, 17))


# Frame builders

def one_bin(rng, home, crossing_to=None):
    frame = Frame()
    for tone in range(comb.TONES):
        u, v = random_tone(rng, 100, 9000)
        if crossing_to is None:
            frame.put(tone, home, u, v)
        else:
            frame.put(tone, home, u, v, crossing_to, tone % 16 + 1)
    return frame


def mirrors(rng, bins):
    """Bins b and -b at tone distances 1 to 5, which share one memory word."""
    frame = Frame()
    tone = 0
    while tone < comb.TONES:
        low = int(rng.choice(bins))
        distance = int(rng.integers(1, 6))
        for step in range(min(distance + 1, comb.TONES - tone)):
            u, v = random_tone(rng, 200, 12000)
            if step == 0:
                frame.put(tone, low, u, v)
            elif step == distance:
                frame.put(tone, -low, u, v)
            else:
                frame.put(tone, int(rng.integers(0, comb.BINS)), u, v)
            tone += 1
    return frame


def band_edges(rng):
    """Bins 0 and 128 and every crossing into or out of them."""
    placements = [(0, None), (128, None), (0, 1), (0, -1), (128, 127), (128, 129),
                  (1, 0), (-1, 0), (127, 128), (129, 128)]
    frame = Frame()
    for tone in range(comb.TONES):
        home, other = placements[int(rng.integers(0, len(placements)))]
        u, v = random_tone(rng, 200, 12000)
        frame.put(tone, home, u, v, other, int(rng.integers(1, 17)))
    return frame


def review_patterns(rng):
    """Two tones 1, 2 and 3 apart in one bin, k j k, k j j' k, and a crossing tone then its second bin."""
    sequences = [
        [(40, None), (40, None)],
        [(41, None), (90, None), (41, None)],
        [(42, None), (91, None), (92, None), (42, None)],
        [(50, None), (60, None), (50, None)],
        [(70, None), (80, None), (81, None), (70, None)],
        [(100, 101), (101, None)],
        [(100, 99), (150, None), (99, None)],
        [(110, 111), (111, 110)],
        [(120, 121), (121, 122), (122, None)],
        [(30, None), (29, 30)],
        [(200, 201), (33, None), (34, None), (201, None)],
    ]
    frame = Frame()
    tone = 0
    while tone < comb.TONES:
        for sequence in sequences:
            for home, other in sequence:
                if tone == comb.TONES:
                    break
                u, v = random_tone(rng, 200, 12000)
                frame.put(tone, home, u, v, other, int(rng.integers(1, 17)))
                tone += 1
    return frame


def crowded(rng, bins):
    """Random tones over a few neighbouring bins and their mirrors, crossing or not."""
    frame = Frame()
    for tone in range(comb.TONES):
        home = int(rng.choice(bins))
        u, v = random_tone(rng, 100, 9000)
        if rng.integers(0, 3) == 0:
            other, weight = random_crossing(rng, home)
            frame.put(tone, home, u, v, other, weight)
        else:
            frame.put(tone, home, u, v)
    return frame


def spread(total, count, rng):
    """count non-negative integers below the component limit that add up to total."""
    cuts = np.sort(rng.integers(0, total + 1, size=count - 1))
    shares = np.diff(np.concatenate(([0], cuts, [total])))
    while shares.max() > COMPONENT_LIMIT:
        big = int(np.argmax(shares))
        small = int(np.argmin(shares))
        move = min(shares[big] - COMPONENT_LIMIT, COMPONENT_LIMIT - shares[small])
        shares[big] -= move
        shares[small] += move
    return shares


def on_threshold(rng, total, junk_in_invalid=False):
    """Parts whose |Re| + |Im| add up to exactly total."""
    frame = Frame()
    crossing = rng.integers(0, 2, size=comb.TONES) == 1
    counts = np.where(crossing, 8, 4)
    magnitudes = spread(total, int(counts.sum()), rng)
    signs = rng.choice((-1, 1), size=magnitudes.size)
    values = magnitudes * signs
    position = 0
    for tone in range(comb.TONES):
        frame.home[tone] = rng.integers(0, comb.BINS)
        names = PART_NAMES if crossing[tone] else PART_NAMES[:2]
        for name in names:
            frame.parts[name][:, tone] = values[position:position + 2]
            position += 2
        if crossing[tone]:
            frame.other[tone] = (frame.home[tone] + rng.choice((-1, 1))) % comb.BINS
            frame.other_valid[tone] = 1
        elif junk_in_invalid:
            frame.other[tone] = rng.integers(0, comb.BINS)
            for name in PART_NAMES[2:]:
                frame.parts[name][:, tone] = rng.integers(-COMPONENT_LIMIT, COMPONENT_LIMIT + 1, size=2)

    counted = sum(np.abs(frame.parts[name]).sum() for name in PART_NAMES[:2])
    counted += sum((np.abs(frame.parts[name]) * frame.other_valid).sum() for name in PART_NAMES[2:])
    if counted != total:
        raise ValueError(f"frame sum {counted} missed its target {total}")
    return frame


def idle():
    return Frame()


def build_frames(rng):
    frames = [
        one_bin(rng, 37),
        one_bin(rng, 200, 201),
        one_bin(rng, 0),
        one_bin(rng, 128),
        mirrors(rng, [1, 20, 64, 127]),
        mirrors(rng, [2, 3, 4, 5]),
        band_edges(rng),
        band_edges(rng),
        review_patterns(rng),
        idle(),
    ]
    for exponent in range(comb.EXPONENT_MIN, comb.EXPONENT_MAX):
        if exponent >= 0:
            threshold = comb.EXPONENT_THRESHOLD << exponent
        else:
            threshold = comb.EXPONENT_THRESHOLD >> -exponent
        frames.append(on_threshold(rng, threshold))
        frames.append(on_threshold(rng, threshold + 1))
    frames.append(on_threshold(rng, comb.EXPONENT_THRESHOLD, junk_in_invalid=True))
    for _ in range(8):
        frames.append(crowded(rng, [40, 41, 42, 214, 215, 216]))
    frames.append(crowded(rng, [0, 1, 127, 128, 129, 255]))
    frames.append(review_patterns(rng))
    return frames


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir", help="folder for tone.txt and bins.txt")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--first-frame", type=int, default=0, help="frame number of the first frame")
    args = parser.parse_args(argv)

    frames = build_frames(np.random.default_rng(args.seed))
    result = comb.Result()
    result.frames = len(frames)
    result.home = np.stack([frame.home for frame in frames])
    result.other = np.stack([frame.other for frame in frames])
    result.other_valid = np.stack([frame.other_valid for frame in frames])
    result.parts = {name: tuple(np.stack([frame.parts[name][i] for frame in frames]) for i in range(2))
                    for name in PART_NAMES}
    try:
        re, im, result.exponent = comb.assemble_bins(result.home, result.other, result.other_valid,
                                                     *(result.parts[name] for name in PART_NAMES),
                                                     first_frame=args.first_frame)
    except comb.HeadroomError as error:
        print(f"directed_frames: {error}", file=sys.stderr)
        return 1
    result.xs = (re, im)

    os.makedirs(args.outdir, exist_ok=True)
    vectors.write_tone(os.path.join(args.outdir, "tone.txt"), result)
    vectors.write_bins(os.path.join(args.outdir, "bins.txt"), result)
    print(f"directed frames: {result.frames}, exponents {sorted(set(result.exponent.tolist()))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
