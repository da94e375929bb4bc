#!/usr/bin/env python3
"""Prototype low-pass filter of the synthesis bank and its ROM file."""

import argparse
import os

import numpy as np

from model import tables

LENGTH = 1535
CENTRE = 768
PASS_EDGE = 0.625      # bins
STOP_EDGE = 1.375      # bins
ITERATIONS = 40


def _cosine_basis(frequencies, half):
    omega = 2 * np.pi * np.asarray(frequencies) / tables.BINS
    k = np.arange(1, half + 1)
    return np.hstack([np.ones((len(omega), 1)), 2 * np.cos(np.outer(omega, k))])


def design(iterations=ITERATIONS):
    """Symmetric taps h[1..1535] as floats, DC gain 128 (one per hop)."""
    half = LENGTH // 2
    passband = np.linspace(0, PASS_EDGE, 160)
    stopband = np.concatenate([np.linspace(STOP_EDGE, 3, 400), np.linspace(3, 128, 5000)])
    basis = np.vstack([_cosine_basis(passband, half), _cosine_basis(stopband, half)])
    target = np.concatenate([np.full(len(passband), float(tables.HOP)), np.zeros(len(stopband))])
    pass_weight = np.ones(len(passband))
    stop_weight = np.ones(len(stopband))

    # least squares with Lawson reweighting, which drives each band towards equiripple
    for _ in range(iterations):
        weight = np.concatenate([pass_weight, stop_weight])
        solution, *_ = np.linalg.lstsq(basis * weight[:, None], target * weight, rcond=None)
        error = np.abs(basis @ solution - target)
        pass_error = error[:len(passband)]
        stop_error = error[len(passband):]
        pass_weight *= np.sqrt(pass_error / pass_error.max() + 1e-3)
        stop_weight *= np.sqrt(stop_error / stop_error.max() + 1e-3)
        pass_weight /= pass_weight.mean()
        stop_weight /= stop_weight.mean()

    taps = np.zeros(tables.PROTOTYPE_LENGTH)
    taps[CENTRE] = solution[0]
    taps[CENTRE + 1:CENTRE + half + 1] = solution[1:]
    taps[CENTRE - half:CENTRE] = solution[1:][::-1]
    return taps


def quantize(taps):
    return tables.round_half_up(tables.TWIDDLE_SCALE * np.asarray(taps))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", default=os.path.join(os.path.dirname(__file__), ".."))
    args = parser.parse_args()
    path = os.path.join(args.root, tables.PROTOTYPE_ROM)
    tables.write_hex(path, quantize(design()), 18, "model/prototype.py")


if __name__ == "__main__":
    main()
