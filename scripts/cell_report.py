#!/usr/bin/env python3
"""Cell count, area and threshold-voltage share of a synthesized netlist, from its cell usage report."""

import argparse
import re
import sys

VT_SUFFIXES = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}
SLVT_LIMIT_PCT = 28.0


def read_usage(path):
    cells = {}
    pattern = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
    with open(path) as report:
        for line in report:
            match = pattern.match(line)
            if match:
                count, area, name = match.groups()
                if name == "cells":
                    continue
                cells[name] = cells.get(name, (0, 0.0))
                cells[name] = (cells[name][0] + int(count), cells[name][1] + float(area))
    if not cells:
        sys.exit(f"{path}: no cell lines")
    return cells


def threshold(name):
    for suffix, vt in VT_SUFFIXES.items():
        if name.endswith(suffix):
            return vt
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--estimate", type=int, required=True, help="planned cell count")
    parser.add_argument("--exclude", action="append", default=[], help="black boxes to leave out")
    args = parser.parse_args()

    cells = read_usage(args.report)
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    macros = registers = gates = 0
    logic_area = macro_area = 0.0
    for name, (count, area) in cells.items():
        if name in args.exclude:
            continue
        vt = threshold(name)
        if vt is None:
            macros += count
            macro_area += area
            continue
        counts[vt] += count
        logic_area += area
        if re.match(r"(DFF|SDF|DHL|DLL)", name):
            registers += count
        if name.startswith("ICG"):
            gates += count

    total = sum(counts.values())
    slvt_pct = 100.0 * counts["SLVT"] / total if total else 0.0
    print(f"cells              {total:8d}  ({100.0 * total / args.estimate:.0f}% of the {args.estimate} planned)")
    print(f"registers          {registers:8d}")
    print(f"clock gates        {gates:8d}")
    print(f"macros             {macros:8d}")
    print(f"cell area um2      {logic_area:10.1f}")
    print(f"macro area um2     {macro_area:10.1f}")
    for vt in ("LVT", "RVT", "SLVT"):
        print(f"{vt:5s} cells         {counts[vt]:8d}  {100.0 * counts[vt] / total if total else 0:5.1f}%")
    if slvt_pct > SLVT_LIMIT_PCT:
        print(f"FAIL: SLVT share {slvt_pct:.1f}% is over {SLVT_LIMIT_PCT:.0f}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
