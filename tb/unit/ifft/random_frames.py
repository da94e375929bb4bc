"""Random inverse FFT frames at the headroom limit, in the layout of the model's bins.txt and ifft.txt."""

import argparse
import os
import sys

import numpy as np

from model import comb

HALF = comb.BINS // 2
LIMIT = comb.XS_SUM_MAX


def at_limit(values):
    """Round complex values so that the sum of |Re| + |Im| is exactly LIMIT."""
    re = values.real
    im = values.imag
    scale = LIMIT / (np.abs(re).sum() + np.abs(im).sum())
    parts = np.concatenate([re, im]) * scale
    rounded = np.trunc(parts).astype(np.int64)

    # Give the remainder to the largest part, which keeps its sign
    largest = np.argmax(np.abs(parts))
    sign = 1 if parts[largest] >= 0 else -1
    rounded[largest] += sign * (LIMIT - np.abs(rounded).sum())
    return rounded[:comb.BINS], rounded[comb.BINS:]


def dense(rng):
    magnitude = rng.uniform(0, 1, comb.BINS) ** 3
    return magnitude * np.exp(2j * np.pi * rng.uniform(0, 1, comb.BINS))


def sparse(rng):
    values = np.zeros(comb.BINS, dtype=complex)
    bins = rng.choice(comb.BINS, size=rng.integers(1, 9), replace=False)
    values[bins] = rng.uniform(0.1, 1, bins.size) * np.exp(2j * np.pi * rng.uniform(0, 1, bins.size))
    return values


def in_phase(rng):
    """Every bin adds in phase at one output index."""
    target = rng.integers(comb.BINS)
    k = np.arange(comb.BINS)
    return rng.uniform(0.5, 1, comb.BINS) * np.exp(-2j * np.pi * k * target / comb.BINS)


def on_axes(rng):
    """In phase at a multiple of 64, so that every part lies on an axis and S is reached in full."""
    target = 64 * rng.integers(4)
    k = np.arange(comb.BINS)
    turn = np.round(np.exp(-2j * np.pi * k * target / comb.BINS))
    return rng.choice([-1, 1]) * rng.uniform(0.5, 1, comb.BINS) * turn


def single_bin(rng):
    values = np.zeros(comb.BINS, dtype=complex)
    values[rng.integers(comb.BINS)] = rng.choice([1, -1, 1j, -1j])
    return values


KINDS = (dense, sparse, in_phase, on_axes, single_bin)


def make_frames(count, seed):
    rng = np.random.default_rng(seed)
    xs_re = np.zeros((count, comb.BINS), dtype=np.int64)
    xs_im = np.zeros_like(xs_re)
    for frame in range(count):
        xs_re[frame], xs_im[frame] = at_limit(KINDS[frame % len(KINDS)](rng))

    # Both ends of the exponent range come first
    exponent = rng.integers(comb.EXPONENT_MIN, comb.EXPONENT_MAX + 1, count)
    exponent[:2] = comb.EXPONENT_MIN, comb.EXPONENT_MAX
    return xs_re, xs_im, exponent


def write(outdir, xs_re, xs_im, exponent):
    x_re, x_im = comb.inverse_fft(xs_re, xs_im)
    count = xs_re.shape[0]
    os.makedirs(outdir, exist_ok=True)

    frame = np.repeat(np.arange(count), HALF)
    beat = np.tile(np.arange(HALF), count)
    np.savetxt(os.path.join(outdir, "bins.txt"),
               np.column_stack([frame, beat, exponent[frame], xs_re[:, :HALF].ravel(), xs_im[:, :HALF].ravel(),
                                xs_re[:, HALF:].ravel(), xs_im[:, HALF:].ravel()]),
               fmt="%d", header="f k e low_re low_im high_re high_im", comments="# ")

    frame = np.repeat(np.arange(count), comb.BINS)
    index = np.tile(np.arange(comb.BINS), count)
    np.savetxt(os.path.join(outdir, "ifft.txt"),
               np.column_stack([frame, index, exponent[frame], x_re.ravel(), x_im.ravel()]),
               fmt="%d", header="f d e re im", comments="# ")
    return np.abs(np.concatenate([x_re, x_im])).max()


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir")
    parser.add_argument("--frames", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    xs_re, xs_im, exponent = make_frames(args.frames, args.seed)
    sums = (np.abs(xs_re) + np.abs(xs_im)).sum(axis=1)
    if np.any(sums != LIMIT):
        print(f"random_frames: frame {int(np.argmax(sums != LIMIT))} sums to {sums.max()}, not {LIMIT}",
              file=sys.stderr)
        return 1
    try:
        largest = write(args.outdir, xs_re, xs_im, exponent)
    except comb.HeadroomError as error:
        print(f"random_frames: {error}", file=sys.stderr)
        return 1
    print(f"random_frames: {args.frames} frames at |Re| + |Im| = {LIMIT}, largest output {largest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
