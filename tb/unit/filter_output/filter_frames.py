"""Random inverse-FFT frames with mixed exponents, and the filter output the model gives for them."""

import argparse
import pathlib

import numpy as np

from model import comb

NODE_LIMIT = 130_000


def write(path, columns, rows):
    np.savetxt(path, rows, fmt="%d", header=" ".join(columns), comments="# ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir", type=pathlib.Path)
    parser.add_argument("--frames", type=int, default=160)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = np.random.default_rng(args.seed)

    # Exponents at random, then long runs at both ends of the range and single loud frames
    # among quiet ones, where the alignment to E drops the most bits.
    exponent = rng.integers(comb.EXPONENT_MIN, comb.EXPONENT_MAX + 1, args.frames)
    exponent[30:45] = comb.EXPONENT_MAX
    exponent[45:60] = comb.EXPONENT_MIN
    exponent[60:90:7] = comb.EXPONENT_MAX
    exponent[90:100] = 0

    amplitude = np.minimum(NODE_LIMIT, 1 << rng.integers(0, 18, args.frames))
    amplitude[60:90:7] = NODE_LIMIT
    shape = (args.frames, comb.BINS)
    bound = amplitude[:, np.newaxis]
    x_re = rng.integers(-bound, bound + 1, shape)
    x_im = rng.integers(-bound, bound + 1, shape)
    y_re, y_im = comb.polyphase(x_re, x_im, exponent)

    args.outdir.mkdir(parents=True, exist_ok=True)
    frame = np.repeat(np.arange(args.frames), comb.BINS)
    write(args.outdir / "ifft.txt", ["f", "d", "e", "re", "im"],
          np.column_stack([frame, np.tile(np.arange(comb.BINS), args.frames), np.repeat(exponent, comb.BINS),
                           x_re.ravel(), x_im.ravel()]))
    sample = np.arange(y_re.size)
    write(args.outdir / "filter.txt", ["n", "re", "im", "live"],
          np.column_stack([sample, y_re, y_im, sample >= comb.MUTED_FRAMES * comb.HOP]))


if __name__ == "__main__":
    main()
