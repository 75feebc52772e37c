#!/usr/bin/env python3
"""Judge the partition's utilization and aspect and the plain channels between partitions at the top."""

import argparse
import gzip
import os
import sys

# Physical cells that carry no logic; taps count toward utilization, fill and decap do not.
FILL_CLASSES = {"CORE SPACER", "ENDCAP", "ENDCAP PRE", "ENDCAP POST", "ENDCAP TOPLEFT", "ENDCAP TOPRIGHT",
                "ENDCAP BOTTOMLEFT", "ENDCAP BOTTOMRIGHT"}
TAP_CLASSES = {"CORE WELLTAP"}
SWAPPED = {"E", "W", "FE", "FW"}


class LayoutError(Exception):
    pass


def _open(path):
    if not os.path.isfile(path):
        raise LayoutError(f"{path} is missing")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_lefs(paths):
    """{name: {'class', 'width', 'height'}} of every macro and site, sizes in um."""
    masters = {}
    for path in paths:
        with _open(path) as handle:
            name = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2 and name is None:
                    name = words[1]
                    masters[name] = {"class": None, "width": None, "height": None, "kind": words[0]}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) == 2 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and masters[name]["class"] is None:
                    masters[name]["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    masters[name]["width"] = float(words[1])
                    masters[name]["height"] = float(words[3].rstrip(";"))
                elif words[0] == "PIN":
                    # Inner statements of a pin can carry CLASS too, which is not the macro's.
                    if masters[name]["class"] is None:
                        masters[name]["class"] = ""
    return masters


def read_def(path):
    """Units, die, rows and components of a DEF; the nets are not read."""
    layout = {"units": None, "die": None, "rows": [], "components": []}
    section = None
    statement = []
    with _open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    xs, ys = numbers[0::2], numbers[1::2]
                    layout["die"] = (min(xs), min(ys), max(xs), max(ys))
                elif words[0] == "ROW":
                    layout["rows"].append({"site": words[2], "x": int(words[3]), "y": int(words[4]),
                                           "count_x": int(words[7]), "count_y": int(words[9]),
                                           "step_x": int(words[11]), "step_y": int(words[12])})
                elif words[0] == "COMPONENTS":
                    section = "components"
                elif words[0] in ("NETS", "SPECIALNETS"):
                    break
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                section = None
                continue
            statement += words
            if statement[-1] != ";":
                continue
            layout["components"].append(_component(statement, path))
            statement = []
    if layout["units"] is None or layout["die"] is None:
        raise LayoutError(f"{path}: no UNITS or DIEAREA")
    return layout


def _component(words, path):
    if words[0] != "-":
        raise LayoutError(f"{path}: unreadable component {' '.join(words[:4])}")
    component = {"name": words[1], "master": words[2], "status": None, "x": None, "y": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
            component["status"] = word
            component["x"] = int(words[index + 2])
            component["y"] = int(words[index + 3])
            component["orient"] = words[index + 5]
    return component


def master_of(masters, name, path):
    if name not in masters or masters[name]["width"] is None:
        raise LayoutError(f"{path}: no LEF gives the size of {name}")
    return masters[name]


def box(component, master, units):
    """Placed outline in DEF units."""
    width = round(master["width"] * units)
    height = round(master["height"] * units)
    if component["orient"] in SWAPPED:
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(layout, masters, path):
    if not layout["rows"]:
        raise LayoutError(f"{path}: no rows, so no core area")
    units = layout["units"]
    boxes = []
    for row in layout["rows"]:
        site = master_of(masters, row["site"], path)
        width = row["step_x"] * row["count_x"] if row["count_x"] > 1 else round(site["width"] * units)
        height = row["step_y"] * row["count_y"] if row["count_y"] > 1 else round(site["height"] * units)
        boxes.append((row["x"], row["y"], row["x"] + width, row["y"] + height))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def utilization(layout, masters, path):
    units = layout["units"]
    x0, y0, x1, y1 = core_box(layout, masters, path)
    core = (x1 - x0) * (y1 - y0) / units ** 2
    area = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    counts = {"cells": 0, "taps": 0, "macros": 0, "fill": 0}
    for component in layout["components"]:
        master = master_of(masters, component["master"], path)
        cls = master["class"] or ""
        if cls.startswith("BLOCK"):
            key = "macros"
        elif cls in FILL_CLASSES:
            key = "fill"
        elif cls in TAP_CLASSES:
            key = "taps"
        else:
            key = "cells"
        area[key] += master["width"] * master["height"]
        counts[key] += 1
    return {"core": core, "core_width": (x1 - x0) / units, "core_height": (y1 - y0) / units,
            "area": area, "counts": counts,
            "pct": 100.0 * (area["cells"] + area["taps"] + area["macros"]) / core}


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def channels(layout, masters, part, path):
    """Each pair of neighbouring partitions with the gap between them and what stands in it."""
    units = layout["units"]
    parts = {}
    others = []
    for component in layout["components"]:
        master = master_of(masters, component["master"], path)
        if component["x"] is None:
            continue
        outline = box(component, master, units)
        if component["master"] == part:
            parts[component["name"]] = outline
        else:
            cls = master["class"] or ""
            if cls not in FILL_CLASSES and cls not in TAP_CLASSES:
                others.append((component["name"], outline, cls.startswith("BLOCK")))
    found = []
    names = sorted(parts)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a, b = parts[first], parts[second]
            if a[0] < b[2] and b[0] < a[2]:
                low, high = (a, b) if a[1] <= b[1] else (b, a)
                gap = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                axis = "y"
            elif a[1] < b[3] and b[1] < a[3]:
                low, high = (a, b) if a[0] <= b[0] else (b, a)
                gap = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
                axis = "x"
            else:
                continue
            if any(overlaps(gap, parts[name]) for name in names if name not in (first, second)):
                continue
            width = (gap[3] - gap[1]) if axis == "y" else (gap[2] - gap[0])
            inside = [name for name, outline, block in others if overlaps(gap, outline)]
            blocks = [name for name, outline, block in others if block and overlaps(gap, outline)]
            found.append({"pair": (first, second), "axis": axis, "width": width / units,
                          "cells": len(inside) - len(blocks), "blocks": blocks})
    return parts, found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--part", required=True, help="master name of the partition")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--utilization-pct", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--aspect", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"))
    parser.add_argument("--channel-um", type=float, required=True)
    parser.add_argument("--report")
    args = parser.parse_args(argv)

    lines = []
    failures = []
    try:
        masters = read_lefs(args.lef)
        part_layout = read_def(args.part_def)
        top_layout = read_def(args.top_def)
    except LayoutError as error:
        masters = None
        failures.append(str(error))

    if masters is not None:
        try:
            used = utilization(part_layout, masters, args.part_def)
            area, counts = used["area"], used["counts"]
            lines.append(f"{args.part}: core {used['core_width']:.2f} x {used['core_height']:.2f} um, {used['core']:.1f} um2")
            lines.append(f"  cells {counts['cells']} ({area['cells']:.1f} um2), taps {counts['taps']} ({area['taps']:.1f} um2), "
                         f"macros {counts['macros']} ({area['macros']:.1f} um2); fill and decap {counts['fill']} left out")
            lines.append(f"  utilization {used['pct']:.2f}% (cells, taps and macros over the core; cells alone "
                         f"{100.0 * area['cells'] / used['core']:.2f}%)")
            low, high = args.utilization_pct
            if not low <= used["pct"] <= high:
                failures.append(f"{args.part}: utilization {used['pct']:.2f}% outside {low:g} to {high:g}%")

            x0, y0, x1, y1 = part_layout["die"]
            units = part_layout["units"]
            aspect = (y1 - y0) / (x1 - x0)
            lines.append(f"  outline {(x1 - x0) / units:.2f} x {(y1 - y0) / units:.2f} um, aspect {aspect:.3f} "
                         f"(height over width), core {used['core_height'] / used['core_width']:.3f}")
            low, high = args.aspect
            if not low <= aspect <= high:
                failures.append(f"{args.part}: aspect {aspect:.3f} outside {low:g} to {high:g}")
        except LayoutError as error:
            failures.append(str(error))

        try:
            parts, found = channels(top_layout, masters, args.part, args.top_def)
            units = top_layout["units"]
            lines.append(f"top: {len(parts)} instances of {args.part}")
            if not parts:
                failures.append(f"{args.top_def}: no placed instance of {args.part}")
            for name, outline in sorted(parts.items()):
                aspect = (outline[3] - outline[1]) / (outline[2] - outline[0])
                lines.append(f"  {name:12s} at ({outline[0] / units:.3f}, {outline[1] / units:.3f}) to "
                             f"({outline[2] / units:.3f}, {outline[3] / units:.3f}) um, aspect {aspect:.3f}")
                if not args.aspect[0] <= aspect <= args.aspect[1]:
                    failures.append(f"{name}: placed aspect {aspect:.3f} outside {args.aspect[0]:g} to {args.aspect[1]:g}")
            for channel in found:
                first, second = channel["pair"]
                plain = not channel["cells"] and not channel["blocks"]
                kind = "plain channel" if plain else f"not plain: {channel['cells']} logic cells, blocks {channel['blocks']}"
                lines.append(f"  {first} - {second}: {channel['width']:.3f} um along {channel['axis']}, {kind}")
                if plain and channel["width"] > args.channel_um:
                    failures.append(f"{first} - {second}: plain channel of {channel['width']:.3f} um, over {args.channel_um:g} um")
            if len(parts) > 1 and not any(not c["cells"] and not c["blocks"] for c in found):
                lines.append("  no plain channel between partitions")
        except LayoutError as error:
            failures.append(str(error))

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("partition floorplan: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
