#!/usr/bin/env python3
"""Judge the SLVT share of the engine's cells, the spine's and every partition instance's together."""

import argparse
import os
import re
import sys

from check_partition_floorplan import FILL_CLASSES, TAP_CLASSES, LayoutError, master_of, read_def, read_lefs

VT = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}


def count_cells(layout, masters, path):
    """Logic cells by threshold flavour, the cells left out by kind, and the blocks by master."""
    flavours = {"SLVT": 0, "LVT": 0, "RVT": 0, "other": 0}
    left_out = {"fill and decap": 0, "taps": 0}
    blocks = {}
    for component in layout["components"]:
        master = master_of(masters, component["master"], path)
        cls = master["class"] or ""
        if cls.startswith("BLOCK"):
            blocks[component["master"]] = blocks.get(component["master"], 0) + 1
        elif cls in FILL_CLASSES:
            left_out["fill and decap"] += 1
        elif cls in TAP_CLASSES:
            left_out["taps"] += 1
        else:
            match = VT.search(component["master"])
            flavours[VT_NAMES[match.group(1)] if match else "other"] += 1
    return flavours, left_out, blocks


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part", required=True, help="master name of the partition")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--report")
    args = parser.parse_args(argv)

    lines = []
    failures = []
    try:
        masters = read_lefs(args.lef)
        part, part_out, part_blocks = count_cells(read_def(args.part_def), masters, args.part_def)
        top, top_out, top_blocks = count_cells(read_def(args.top_def), masters, args.top_def)
    except LayoutError as error:
        failures.append(str(error))
    else:
        copies = top_blocks.get(args.part, 0)
        if not copies:
            failures.append(f"{args.top_def}: no instance of {args.part}")
        total = {name: top[name] + copies * part[name] for name in top}
        macros = dict(top_blocks)
        for name, count in part_blocks.items():
            macros[name] = macros.get(name, 0) + copies * count
        cells = sum(total.values())
        lines.append(f"{'level':24s} {'cells':>8s} {'SLVT':>7s} {'LVT':>7s} {'RVT':>7s} {'other':>6s} {'SLVT %':>7s}")
        for label, figures in ((f"{args.part} (one)", part), (f"{args.part} x {copies}", {k: v * copies for k, v in part.items()}),
                               ("spine", top), ("engine", total)):
            count = sum(figures.values())
            share = 100.0 * figures["SLVT"] / count if count else 0.0
            lines.append(f"{label:24s} {count:8d} {figures['SLVT']:7d} {figures['LVT']:7d} {figures['RVT']:7d} "
                         f"{figures['other']:6d} {share:7.2f}")
        lines.append("left out: " + ", ".join(f"{name} {top_out[name] + copies * part_out[name]}" for name in top_out)
                     + "; blocks " + ", ".join(f"{name} {count}" for name, count in sorted(macros.items())))
        if not cells:
            failures.append("no logic cells found")
        else:
            share = 100.0 * total["SLVT"] / cells
            if share > args.limit_pct:
                failures.append(f"SLVT share {share:.2f}% over {args.limit_pct:g}%")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("SLVT share: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
