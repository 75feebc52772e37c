#!/usr/bin/env python3
"""Adds to a spare edit's list of places to avoid the places of the spares whose pins the router
could not reach, and of those that a violation in the router's report touches. Exits with 2 when
there is none."""

import argparse
import os
import re
import sys

NO_ACCESS = re.compile(r"No access point for (spare_g\w+)/\w+ \((\S+)\)")
VIOLATION = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
SPARE_NET = re.compile(r"net:spare_(g\d+)_low")
SPARE_INST = re.compile(r"inst:(spare_g\w+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;")
MACRO = re.compile(r"^MACRO (\S+)")
SIZE = re.compile(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;")


def cell_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                if match := MACRO.match(line):
                    name = match.group(1)
                elif name and (match := SIZE.match(line)):
                    sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", required=True)
    parser.add_argument("--drc", required=True, help="the router's violation report, absent if it stopped early")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--avoid", required=True)
    args = parser.parse_args()

    with open(args.log) as handle:
        names = {match.group(1) for match in NO_ACCESS.finditer(handle.read())}

    # Violations that a spare or a tie net takes part in; for a tie net, the group's spares
    # within a micron of the violation
    near = []
    if os.path.exists(args.drc):
        with open(args.drc) as handle:
            for match in VIOLATION.finditer(handle.read()):
                sources = match.group(2)
                names |= set(SPARE_INST.findall(sources))
                for group in SPARE_NET.findall(sources):
                    x0, y0, x1, y1 = (float(value) for value in match.group(3, 4, 5, 6))
                    near.append((group, (x0 + x1) / 2, (y0 + y1) / 2))

    sizes = cell_sizes(args.lef)
    units = 1000
    placed = {}
    with open(args.def_file) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = COMPONENT.match(line)
            if match and match.group(1).startswith("spare_g"):
                width, height = sizes[match.group(2)]
                x, y = int(match.group(3)), int(match.group(4))
                placed[match.group(1)] = (x, y, x + round(width * units), y + round(height * units))
    for group, x, y in near:
        for name, (x0, y0, x1, y1) in placed.items():
            if name.startswith(f"spare_{group}_") and not name.endswith("_tie") and \
                    x0 / units - 1 <= x <= x1 / units + 1 and y0 / units - 1 <= y <= y1 / units + 1:
                names.add(name)
    if not names:
        print("spare_avoid: no spare to move")
        sys.exit(2)
    missing = names - placed.keys()
    if missing:
        sys.exit(f"spare_avoid: not placed in {args.def_file}: {' '.join(sorted(missing))}")
    boxes = [" ".join(str(value) for value in placed[name]) for name in sorted(names)]
    with open(args.avoid, "a") as handle:
        handle.write("\n".join(boxes) + "\n")
    print(f"spare_avoid: {len(boxes)} places added to {args.avoid}: {' '.join(sorted(names))}")


if __name__ == "__main__":
    main()
