#!/usr/bin/env python3
"""Compares the clock arrival at a leaf's sinks between two layouts, from flow/eco2/leaf_arrivals.tcl."""

import argparse
import sys


def read(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) != 4:
                sys.exit(f"leaf_arrivals: {path}:{number}: unparsed line: {line.strip()}")
            try:
                arrivals[tuple(words[:3])] = float(words[3])
            except ValueError:
                sys.exit(f"leaf_arrivals: {path}:{number}: unparsed line: {line.strip()}")
    if not arrivals:
        sys.exit(f"leaf_arrivals: no arrivals in {path}")
    return arrivals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    before, after = read(args.before), read(args.after)
    lost = sorted(set(before) - set(after))
    if lost:
        sys.exit(f"leaf_arrivals: {len(lost)} arrivals of {args.before} are missing from {args.after}: {lost[:3]}")
    new = sorted({key[2] for key in set(after) - set(before)})
    lines = [f"Leaf arrivals: {args.after} against {args.before}", f"new sinks: {', '.join(new) or 'none'}"]
    for scene in ("ss", "ff"):
        for delay in ("max", "min"):
            moves = [(after[key] - before[key], key[2]) for key in before if key[:2] == (scene, delay)]
            if not moves:
                sys.exit(f"leaf_arrivals: no {scene} {delay} arrivals in {args.before}")
            largest = max(moves, key=lambda move: abs(move[0]))
            lines.append(f"{scene.upper()} {delay}: {len(moves)} sinks, largest move {largest[0]:+.2f} ps at {largest[1]}, "
                         f"mean {sum(move for move, _ in moves) / len(moves):+.2f} ps")
            lines += [f"  {scene} {delay} {name} {before[(scene, delay, name)]:.2f} -> "
                      f"{after[(scene, delay, name)]:.2f} ps ({move:+.2f})" for move, name in sorted(moves, key=lambda m: m[1])]
        for name in new:
            lines.append(f"  {scene} new sink {name}: max {after[(scene, 'max', name)]:.2f} ps, min {after[(scene, 'min', name)]:.2f} ps")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    return 0


if __name__ == "__main__":
    sys.exit(main())
