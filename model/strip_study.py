#!/usr/bin/env python3
"""Strip-local paths against full-width paths, by tile column, on a generated scene."""

import argparse
import time

import numpy as np

import scene
import sgm_model as sgm


def tile_profile(strip_results, full, truth, textured, width, owned_only):
    """Per tile column and summed over strips: pixels, differing pixels and absolute difference against the
    full-width run, the same for textured pixels, and textured pixels off the truth, strips less full width."""
    _, _, full_disparity = sgm.decode_results(full)
    profile = np.zeros((7, sgm.TILE), dtype=np.int64)
    for strip, results in enumerate(strip_results):
        x0 = sgm.STRIP_STEP * strip
        first, end = sgm.strip_owned(strip, width) if owned_only else (x0, min(x0 + sgm.TILE, width))
        columns = slice(first, end)
        _, _, disparity = sgm.decode_results(results[:, first - x0:end - x0])
        delta = np.abs(disparity - full_disparity[:, columns])
        mask = textured[:, columns]
        strip_wrong = (disparity != truth[:, columns]) & mask
        full_wrong = (full_disparity[:, columns] != truth[:, columns]) & mask
        profile[:, first - x0:end - x0] += np.stack([
            np.full(end - first, delta.shape[0]),
            (delta != 0).sum(axis=0),
            delta.sum(axis=0),
            mask.sum(axis=0),
            ((delta != 0) & mask).sum(axis=0),
            (delta * mask).sum(axis=0),
            strip_wrong.sum(axis=0) - full_wrong.sum(axis=0),
        ])
    return profile


def share(part, whole):
    return f"{part / whole:.2%}" if whole else "-"


def mean(part, whole):
    return f"{part / whole:.3f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--width", type=int, default=2448)
    parser.add_argument("--rows", type=int, default=64)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--noise", type=float, default=2.0, help="sample noise, standard deviation")
    parser.add_argument("--p1", type=int, default=4)
    parser.add_argument("--p2", type=int, default=32)
    parser.add_argument("--uniq", type=int, default=8)
    args = parser.parse_args()

    left, right, truth, textured = scene.make_scene(args.rows, args.width, seed=args.seed, noise=args.noise)
    start = time.time()
    strip_results = sgm.engine_strips(left, right, args.p1, args.p2, args.uniq)
    full = sgm.full_width(left, right, args.p1, args.p2, args.uniq)
    print(f"scene {args.width} x {args.rows}, seed {args.seed}, noise {args.noise}, P1 {args.p1}, P2 {args.p2}, "
          f"{len(strip_results)} strips, {time.time() - start:.1f} s")

    header = (f"{'tile columns':>14} {'pixels':>8} {'differ':>8} {'mean |diff|':>12} "
              f"{'textured':>9} {'differ':>8} {'mean |diff|':>12} {'error change':>13}")

    def line(label, sums):
        return (f"{label:>14} {sums[0]:>8} {share(sums[1], sums[0]):>8} {mean(sums[2], sums[0]):>12} "
                f"{sums[3]:>9} {share(sums[4], sums[3]):>8} {mean(sums[5], sums[3]):>12} {share(sums[6], sums[3]):>13}")

    print("error change: textured pixels off the truth, strips less full width")
    print()
    print("Owned pixels, strips against full width (0-15 only in strip 0)")
    print(header)
    owned = tile_profile(strip_results, full, truth, textured, args.width, True)
    for first in range(0, sgm.TILE, 16):
        print(line(f"{first}-{first + 15}", owned[:, first:first + 16].sum(axis=1)))
    print(line("all owned", owned.sum(axis=1)))

    print()
    print("Every tile column of every strip, owned or not")
    print(header)
    every = tile_profile(strip_results, full, truth, textured, args.width, False)
    for first in range(0, sgm.TILE, 8):
        print(line(f"{first}-{first + 7}", every[:, first:first + 8].sum(axis=1)))
    for first in (16, 8):
        print(line(f"X0+{first}..X0+{first + 47}", every[:, first:first + sgm.STRIP_STEP].sum(axis=1)))


if __name__ == "__main__":
    main()
