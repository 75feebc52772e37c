#!/usr/bin/env python3
"""Places the spare groups of one level: a grid over its free rows, moved off blockages, and more
groups wherever a standard cell is still out of reach."""

import argparse
import math
import sys

import numpy as np


def read_geometry(path):
    geometry = {"die": None, "row": [], "block": [], "cell": [], "fill": []}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind not in geometry:
                sys.exit(f"spare_plan: {path}:{number}: unknown line: {line.strip()}")
            try:
                values = [float(value) for value in fields[1:]]
            except ValueError:
                sys.exit(f"spare_plan: {path}:{number}: unparsed line: {line.strip()}")
            expected = 2 if kind == "cell" else 4
            if len(values) != expected:
                sys.exit(f"spare_plan: {path}:{number}: {expected} numbers expected: {line.strip()}")
            if kind == "die":
                geometry["die"] = values
            else:
                geometry[kind].append(values)
    for kind in ("die", "row", "cell", "fill"):
        if not geometry[kind]:
            sys.exit(f"spare_plan: {path} has no {kind} lines")
    return geometry


def synthesized_cells(path):
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "cells":
                return int(fields[1])
    sys.exit(f"spare_plan: no cell count in {path}")


def free_segments(rows, blocks, shortest):
    """Row pieces outside every blockage, as (y, x_min, x_max)."""
    segments = []
    for x0, y0, x1, y1 in rows:
        pieces = [(x0, x1)]
        for bx0, by0, bx1, by1 in blocks:
            if by1 <= y0 or by0 >= y1:
                continue
            cut = []
            for a, b in pieces:
                if bx1 <= a or bx0 >= b:
                    cut.append((a, b))
                    continue
                if bx0 > a:
                    cut.append((a, bx0))
                if bx1 < b:
                    cut.append((bx1, b))
            pieces = cut
        segments += [((y0 + y1) / 2, a, b) for a, b in pieces if b - a >= shortest]
    if not segments:
        sys.exit("spare_plan: no free row is left")
    return np.array(segments)


def snap(point, segments, margin):
    """The nearest point of a free row, at least margin inside its ends, or the middle of a row
    piece shorter than two margins."""
    y, middle = segments[:, 0], (segments[:, 1] + segments[:, 2]) / 2
    a = np.minimum(segments[:, 1] + margin, middle)
    b = np.maximum(segments[:, 2] - margin, middle)
    x = np.clip(point[0], a, b)
    distance = np.hypot(x - point[0], y - point[1])
    best = int(np.argmin(distance))
    return (float(x[best]), float(y[best]))


def worst_cell(cells, points):
    distance = np.full(len(cells), np.inf)
    for x, y in points:
        distance = np.minimum(distance, np.hypot(cells[:, 0] - x, cells[:, 1] - y))
    index = int(np.argmax(distance))
    return index, float(distance[index])


def plan(geometry, radius, margin, narrowest):
    segments = free_segments(geometry["row"], geometry["block"], narrowest)
    x_min, x_max = segments[:, 1].min(), segments[:, 2].max()
    y_min, y_max = segments[:, 0].min(), segments[:, 0].max()

    # Grid over the free rows: the largest pitch whose cell corners are within the radius
    largest = radius * math.sqrt(2)
    columns = max(1, math.ceil((x_max - x_min) / largest))
    lines = max(1, math.ceil((y_max - y_min) / largest))
    pitch = ((x_max - x_min) / columns, (y_max - y_min) / lines)
    phase = (x_min + pitch[0] / 2, y_min + pitch[1] / 2)

    groups = []
    for line in range(lines):
        for column in range(columns):
            target = (phase[0] + column * pitch[0], phase[1] + line * pitch[1])
            point = snap(target, segments, margin)
            moved = math.hypot(point[0] - target[0], point[1] - target[1])
            if any(math.hypot(point[0] - x, point[1] - y) < min(pitch) / 2 for x, y, _, _ in groups):
                continue
            groups.append((point[0], point[1], "grid" if moved < 1.0 else "moved", moved))

    # Groups for the cells still out of reach, each on the free row nearest the worst of them
    cells = np.array(geometry["cell"])
    while True:
        index, distance = worst_cell(cells, [(x, y) for x, y, _, _ in groups])
        if distance <= radius:
            break
        point = snap(tuple(cells[index]), segments, margin)
        if any(math.hypot(point[0] - x, point[1] - y) < 0.5 for x, y, _, _ in groups):
            sys.exit(f"spare_plan: the cell at {tuple(cells[index])} stays {distance:.1f} um from any group")
        groups.append((point[0], point[1], "reach", distance))
    return groups, pitch, phase, (columns, lines), distance


def fill_share(fills, rows, point, half):
    """Fill cells' share of the row area in a window around a point."""
    def overlap(boxes):
        x0 = np.clip(boxes[:, 0], point[0] - half, point[0] + half)
        x1 = np.clip(boxes[:, 2], point[0] - half, point[0] + half)
        y0 = np.clip(boxes[:, 1], point[1] - half, point[1] + half)
        y1 = np.clip(boxes[:, 3], point[1] - half, point[1] + half)
        return float(np.sum(np.maximum(0, x1 - x0) * np.maximum(0, y1 - y0)))
    area = overlap(rows)
    return overlap(fills) / area if area else 0.0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--summary", required=True, help="synthesis summary with the level's cell count")
    parser.add_argument("--fraction", type=float, required=True)
    parser.add_argument("--per-group", type=int, required=True, help="spares in a group, tie cell not counted")
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--spread", type=float, required=True, help="allowance for a group's own size")
    parser.add_argument("--margin", type=float, default=2.0, help="distance kept from a free row's ends")
    parser.add_argument("--narrowest", type=float, help="shortest row piece that takes a group (default 2 margins and 1 um)")
    parser.add_argument("--plan", required=True)
    args = parser.parse_args()

    geometry = read_geometry(args.geometry)
    least = math.ceil(synthesized_cells(args.summary) * args.fraction)
    narrowest = args.narrowest if args.narrowest is not None else 2 * args.margin + 1.0

    # The radius shrinks until the groups hold enough spares.
    radius = args.reach - args.spread
    while True:
        groups, pitch, phase, shape, worst = plan(geometry, radius, args.margin, narrowest)
        if len(groups) * args.per_group >= least:
            break
        radius *= 0.95

    rows = np.array(geometry["row"])
    fills = np.array(geometry["fill"])
    width = len(str(len(groups) - 1)) if len(groups) > 100 else 2
    with open(args.plan, "w") as handle:
        for number, (x, y, origin, moved) in enumerate(groups):
            handle.write(f"g{number:0{width}d} {x:.3f} {y:.3f} {origin}\n")

    print(f"spare plan: {len(groups)} groups of {args.per_group}, {len(groups) * args.per_group} spares "
          f"(at least {least}), planning radius {radius:.2f} um")
    print(f"spare plan: grid of {shape[0]} columns and {shape[1]} rows over the free rows, "
          f"pitch {pitch[0]:.2f} x {pitch[1]:.2f} um, phase ({phase[0]:.2f}, {phase[1]:.2f}) um")
    print(f"spare plan: farthest cell {worst:.2f} um from a group's point")
    for number, (x, y, origin, moved) in enumerate(groups):
        share = fill_share(fills, rows, (x, y), 5.0)
        note = {"grid": "on the grid", "moved": f"moved {moved:.1f} um off a blockage",
                "reach": f"added for a cell {moved:.1f} um away"}[origin]
        print(f"spare plan: g{number:0{width}d} at ({x:.2f}, {y:.2f}) {note}, fill {100 * share:.0f}% of its 10 um window")


if __name__ == "__main__":
    main()
