#!/usr/bin/env python3
"""Judge a level's spare cell groups from the dump of flow/check/spare_dump.tcl."""

import argparse
import math
import os
import re
import sys

RVT = "_ASAP7_75t_R"
CELLS = {"tie": "TIELOx1", "inv1": "INVx1", "inv2": "INVx2", "buf": "BUFx2", "nand2": "NAND2x1",
         "nor2": "NOR2x1", "and2": "AND2x2", "or2": "OR2x2", "xor2": "XOR2x2", "aoi21": "AOI21x1",
         "oai21": "OAI21x1", "sdfh": "SDFHx1"}
REACH_KINDS = {"inverter": ("inv1", "inv2"), "buffer": ("buf",), "nand2": ("nand2",), "nor2": ("nor2",),
               "and2": ("and2",), "or2": ("or2",), "xor2": ("xor2",), "aoi": ("aoi21",), "oai": ("oai21",),
               "scan flop": ("sdfh",)}
SPARE_NAME = re.compile(r"spare_g(\d+)_([a-z0-9]+)$")
LEFT_OUT = ("FILLER", "TAPCELL", "DECAP")
PLACED = {"PLACED", "FIRM", "LOCKED", "COVER"}

# Fields after the record's name, and which of them are integers
RECORDS = {"design": (1, ()), "units": (1, (0,)), "die": (4, (0, 1, 2, 3)),
           "inst": (10, (5, 6, 7, 8)), "block": (11, (3, 4, 5, 6, 7, 8, 9, 10)),
           "blockage": (6, (0, 1, 2, 3)), "pin": (4, ()), "net": (2, ()), "netpin": (4, ()), "end": (1, (0,))}


class DumpError(Exception):
    pass


def read_dump(path):
    if not os.path.isfile(path):
        raise DumpError(f"{path} is missing")
    dump = {"insts": {}, "blocks": [], "blockages": [], "pins": {}, "nets": {}, "end": None}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            record, fields = words[0], words[1:]
            if record not in RECORDS or len(fields) != RECORDS[record][0] or dump["end"] is not None:
                raise DumpError(f"{path}:{number}: cannot read {line.strip()!r}")
            try:
                for index in RECORDS[record][1]:
                    fields[index] = int(fields[index])
            except ValueError:
                raise DumpError(f"{path}:{number}: cannot read {line.strip()!r}") from None
            if record in ("design", "units", "die", "end"):
                dump[record] = fields if record == "die" else fields[0]
            elif record == "inst":
                name, master, kind, status, orient, x0, y0, x1, y1, keep = fields
                dump["insts"][name] = {"master": master, "type": kind, "status": status, "orient": orient,
                                       "box": (x0, y0, x1, y1), "dont_touch": keep == "1"}
            elif record == "block":
                name, master, status, x0, y0, x1, y1, left, bottom, right, top = fields
                dump["blocks"].append({"name": name, "master": master, "box": (x0, y0, x1, y1),
                                       "keep_out": (x0 - left, y0 - bottom, x1 + right, y1 + top)})
            elif record == "blockage":
                dump["blockages"].append(tuple(fields[:4]))
            elif record == "pin":
                dump["pins"].setdefault(fields[0], []).append(tuple(fields[1:]))
            elif record == "net":
                dump["nets"][fields[0]] = []
            elif fields[0] not in dump["nets"]:
                raise DumpError(f"{path}:{number}: pin of a net not yet named")
            else:
                dump["nets"][fields[0]].append(tuple(fields[1:]))
    for record in ("design", "units", "die", "end"):
        if dump.get(record) is None:
            raise DumpError(f"{path}: no '{record}' line, so the dump is empty or cut short")
    if dump["end"] != len(dump["insts"]):
        raise DumpError(f"{path}: {len(dump['insts'])} cells read, the dump's end line counts {dump['end']}")
    if not dump["insts"]:
        raise DumpError(f"{path}: no cells")
    return dump


def read_cell_count(path):
    if not os.path.isfile(path):
        raise DumpError(f"{path} is missing")
    with open(path) as handle:
        match = re.match(r"cells\s+(\d+)\b", handle.readline())
    if not match:
        raise DumpError(f"{path}: the first line gives no cell count")
    return int(match.group(1))


def centre(box, units):
    return (box[0] + box[2]) / 2 / units, (box[1] + box[3]) / 2 / units


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def nearest(cells, spares, reach):
    """Worst distance from a cell to its nearest spare, the cells out of reach, and the groups
    that are the only one in reach of some cell, with the cells they alone reach."""
    buckets = {}
    for x, y, group in spares:
        buckets.setdefault((int(x // reach), int(y // reach)), []).append((x, y, group))
    worst = (-1.0, None, None)
    missed = 0
    alone = {}
    for name, (x, y) in cells:
        column, row = int(x // reach), int(y // reach)
        best = math.inf
        near = set()
        for i in (column - 1, column, column + 1):
            for j in (row - 1, row, row + 1):
                for sx, sy, group in buckets.get((i, j), ()):
                    distance = math.hypot(sx - x, sy - y)
                    best = min(best, distance)
                    if distance <= reach:
                        near.add(group)
        if best > reach:
            best = min(math.hypot(sx - x, sy - y) for sx, sy, _ in spares)
            missed += 1
        if len(near) == 1:
            alone.setdefault(near.pop(), set()).add(name)
        if best > worst[0]:
            worst = (best, name, (x, y))
    return worst, missed, alone


def check(dump, synthesized, fraction, reach, edge):
    lines = []
    failures = []
    units = dump["units"]
    die = dump["die"]
    band = round(edge * units)
    inner = (die[0] + band, die[1] + band, die[2] - band, die[3] - band)

    # Groups by name
    groups = {}
    digits = {}
    for name, inst in dump["insts"].items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in CELLS:
            failures.append(f"{name}: not a spare name (spare_g<group>_<kind>)")
            continue
        group = int(match.group(1))
        groups.setdefault(group, {})[match.group(2)] = name
        digits[name] = len(match.group(1))
    spares = [name for members in groups.values() for kind, name in members.items() if kind != "tie"]
    needed = math.ceil(round(fraction * synthesized, 6))
    ties = sum(1 for members in groups.values() if "tie" in members)
    lines.append(f"level {dump['design']}: {len(spares)} spares and {ties} tie cells in {len(groups)} groups, "
                 f"{needed} spares needed ({fraction:g} of {synthesized} synthesized cells)")
    flops = sum(1 for members in groups.values() if "sdfh" in members)
    lines.append(f"{flops} spare flops (SDFH), outside scan by design")
    if not groups:
        failures.append("no spares: no cell named spare_g<group>_<kind>")
    if len(spares) < needed:
        failures.append(f"{len(spares)} spares, fewer than the {needed} needed")
    if groups and sorted(groups) != list(range(len(groups))):
        failures.append(f"groups are not numbered 0 to {len(groups) - 1}")
    width = 3 if len(groups) >= 100 else 2
    for name in sorted(name for name, count in digits.items() if count != width):
        failures.append(f"{name}: group number not {width} digits")

    # Members, cells and dont_touch
    for group, members in sorted(groups.items()):
        missing = [kind for kind in CELLS if kind not in members]
        if missing:
            failures.append(f"group {group}: no {', '.join(missing)}")
        for kind, name in sorted(members.items()):
            inst = dump["insts"][name]
            wanted = CELLS[kind] + RVT
            if inst["master"] != wanted:
                vt = "" if inst["master"].endswith(RVT) else ", not RVT"
                failures.append(f"{name}: {inst['master']} instead of {wanted}{vt}")
            if inst["status"] not in PLACED:
                failures.append(f"{name}: not placed ({inst['status']})")
            if not inst["dont_touch"]:
                failures.append(f"{name}: no dont_touch")

    # Wiring
    for group, members in sorted(groups.items()):
        tie_net = "spare_g" + str(group).zfill(width) + "_low"
        expected = set()
        for kind, name in sorted(members.items()):
            pins = dump["pins"].get(name)
            if not pins:
                failures.append(f"{name}: no pins in the dump")
                continue
            for pin, direction, net in pins:
                if direction == "OUTPUT" and kind == "tie":
                    expected.add((name, pin, direction))
                    if net != tie_net:
                        failures.append(f"{name}: output {pin} on {net}, not on {tie_net}")
                elif direction == "OUTPUT":
                    if net != "-":
                        failures.append(f"{name}: output {pin} is connected to {net}")
                else:
                    expected.add((name, pin, direction))
                    if net != tie_net:
                        failures.append(f"{name}: input {pin} on {net}, not on {tie_net}")
        if tie_net not in dump["nets"]:
            failures.append(f"group {group}: no tie net {tie_net}")
            continue
        for inst, pin, direction in sorted(set(dump["nets"][tie_net]) - expected):
            role = "driver" if direction == "OUTPUT" else "load"
            failures.append(f"{tie_net}: extra {role} {inst}/{pin}")
    for net in sorted(dump["nets"]):
        match = re.match(r"spare_g(\d+)_low$", net)
        if not match or int(match.group(1)) not in groups:
            failures.append(f"net {net}: belongs to no group")

    # Keep-outs
    keep_outs = [(f"{block['name']} or its halo", block["keep_out"]) for block in dump["blocks"]]
    keep_outs += [("placement blockage at (%g, %g) (%g, %g) um" % tuple(v / units for v in box), box)
                  for box in dump["blockages"]]
    for members in groups.values():
        for name in members.values():
            box = dump["insts"][name]["box"]
            for label, area in keep_outs:
                if overlaps(box, area):
                    failures.append(f"{name}: in {label}")
            if not (box[0] >= inner[0] and box[1] >= inner[1] and box[2] <= inner[2] and box[3] <= inner[3]):
                failures.append(f"{name}: within {edge:g} um of the die edge")

    # Reach
    cells = [(name, centre(inst["box"], units)) for name, inst in dump["insts"].items()
             if inst["type"].startswith("CORE") and inst["status"] in PLACED
             and not name.startswith("spare_") and not inst["master"].startswith(LEFT_OUT)]
    if not cells:
        failures.append("no placed standard cells to reach")
    lines.append(f"reach over {len(cells)} cells, limit {reach:g} um")
    lines.append(f"{'kind':10s} {'spares':>6s} {'worst um':>9s} {'out':>5s}  worst cell")
    sole = {}
    for label, kinds in REACH_KINDS.items():
        points = [centre(dump["insts"][members[kind]]["box"], units) + (group,)
                  for group, members in groups.items() for kind in kinds
                  if kind in members and dump["insts"][members[kind]]["status"] in PLACED]
        if not points:
            lines.append(f"{label:10s} {0:6d} {'-':>9s} {'-':>5s}")
            failures.append(f"{label}: no spare of this kind")
            continue
        (worst, cell, (x, y)), missed, alone = nearest(cells, points, reach)
        for group, names in alone.items():
            sole.setdefault(group, set()).update(names)
        where = f"{cell} ({x:.2f}, {y:.2f})"
        lines.append(f"{label:10s} {len(points):6d} {worst:9.2f} {missed:5d}  {where}")
        if missed:
            failures.append(f"{label}: {missed} cells out of reach, worst {worst:.2f} um at {where}")
    needed_group = max(sole, key=lambda number: (len(sole[number]), -number)) if sole else None
    if sole:
        lines.append(f"group {needed_group} is the only group in reach of {len(sole[needed_group])} cells "
                     "for some kind, the most of any group")
    return lines, failures, needed_group


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--summary", required=True, help="synthesis summary giving the level's cell count")
    parser.add_argument("--fraction", type=float, required=True, help="spares needed per synthesized cell")
    parser.add_argument("--reach-um", type=float, default=25.0)
    parser.add_argument("--edge-um", type=float, required=True, help="width of the band along the die edge")
    parser.add_argument("--report")
    parser.add_argument("--needed-group", help="file to write the group that alone reaches the most cells")
    args = parser.parse_args(argv)

    needed_group = None
    try:
        lines, failures, needed_group = check(read_dump(args.dump), read_cell_count(args.summary),
                                              args.fraction, args.reach_um, args.edge_um)
    except DumpError as error:
        lines, failures = [], [str(error)]

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append(f"Spares of {args.dump}: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    if args.needed_group and needed_group is not None:
        with open(args.needed_group, "w") as handle:
            handle.write(f"{needed_group}\n")
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
