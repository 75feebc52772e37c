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
ROLE = re.compile(r"[A-Za-z][A-Za-z0-9_]*$")
PIN_NET = re.compile(r"([A-Za-z][A-Za-z0-9_]*)=([^\s=]+)$")
ALLOWANCE_KINDS = {label.replace(" ", "_"): label for label in REACH_KINDS}
DISTANCE = re.compile(r"\d+\.\d\d$")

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


def data_lines(path):
    if not os.path.isfile(path):
        raise DumpError(f"{path} is missing")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.strip() and not line.lstrip().startswith("#"):
                yield number, line.split()


def read_used(path):
    """Spares that a change uses: instance, cell, role and every signal pin with its net."""
    used = {}
    for number, words in data_lines(path):
        where = f"{path}:{number}"
        if len(words) < 4:
            raise DumpError(f"{where}: not 'instance cell role pin=net ...'")
        name, master, role = words[:3]
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in CELLS or match.group(2) == "tie":
            raise DumpError(f"{where}: {name} is not a spare's name")
        if master != CELLS[match.group(2)] + RVT:
            raise DumpError(f"{where}: {name} is a {CELLS[match.group(2)] + RVT}, not a {master}")
        if not ROLE.match(role):
            raise DumpError(f"{where}: role {role!r} is not one word")
        if name in used:
            raise DumpError(f"{where}: {name} is listed twice")
        pins = {}
        for word in words[3:]:
            pin_net = PIN_NET.match(word)
            if not pin_net or pin_net.group(2) == "-":
                raise DumpError(f"{where}: {word!r} is not pin=net")
            if pin_net.group(1) in pins:
                raise DumpError(f"{where}: pin {pin_net.group(1)} is listed twice")
            pins[pin_net.group(1)] = pin_net.group(2)
        used[name] = {"master": master, "role": role, "pins": pins}
    if not used:
        raise DumpError(f"{path}: no used spares")
    return used


def read_allowance(path):
    """Cells that may be out of reach of a kind because the change used its spares, and how far."""
    allowance = {}
    for number, words in data_lines(path):
        where = f"{path}:{number}"
        if words[0] == "kind" and len(words) >= 4:
            token, distance = words[1], words[2]
            if token not in ALLOWANCE_KINDS or not DISTANCE.match(distance):
                raise DumpError(f"{where}: not 'kind KIND FARTHEST_UM reason', KIND one of "
                                f"{', '.join(ALLOWANCE_KINDS)}")
            label = ALLOWANCE_KINDS[token]
            if label in allowance:
                raise DumpError(f"{where}: kind {token} is named twice")
            allowance[label] = {"farthest": float(distance), "reason": " ".join(words[3:]), "cells": set()}
        elif words[0] == "cell" and len(words) == 3:
            label = ALLOWANCE_KINDS.get(words[1])
            if label not in allowance:
                raise DumpError(f"{where}: cell of kind {words[1]}, which no kind line above names")
            if words[2] in allowance[label]["cells"]:
                raise DumpError(f"{where}: {words[2]} is named twice for {words[1]}")
            allowance[label]["cells"].add(words[2])
        else:
            raise DumpError(f"{where}: not 'kind KIND FARTHEST_UM reason' or 'cell KIND INSTANCE'")
    return allowance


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
    """Worst distance from a cell to its nearest spare, the cells out of reach with their distance
    and place, and the groups that are the only one in reach of some cell, with the cells they
    alone reach."""
    buckets = {}
    for x, y, group in spares:
        buckets.setdefault((int(x // reach), int(y // reach)), []).append((x, y, group))
    worst = (-1.0, None, None)
    out = {}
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
            out[name] = (best, (x, y))
        if len(near) == 1:
            alone.setdefault(near.pop(), set()).add(name)
        if best > worst[0]:
            worst = (best, name, (x, y))
    return worst, out, alone


def spare_groups(dump):
    """Spares by group and kind, the digits of each group number, and names that do not parse."""
    groups, digits, strays = {}, {}, []
    for name in dump["insts"]:
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match or match.group(2) not in CELLS:
            strays.append(name)
            continue
        groups.setdefault(int(match.group(1)), {})[match.group(2)] = name
        digits[name] = len(match.group(1))
    return groups, digits, strays


# A used spare is logic now, so it is one of the cells to reach.
def reach_cells(dump, used):
    return [(name, centre(inst["box"], dump["units"])) for name, inst in dump["insts"].items()
            if inst["type"].startswith("CORE") and inst["status"] in PLACED
            and (name in used or not name.startswith("spare_")) and not inst["master"].startswith(LEFT_OUT)]


def kind_points(dump, groups, kinds, used=()):
    return [centre(dump["insts"][members[kind]]["box"], dump["units"]) + (group,)
            for group, members in groups.items() for kind in kinds
            if kind in members and members[kind] not in used and dump["insts"][members[kind]]["status"] in PLACED]


def used_of_kind(used, kinds):
    return sorted(name for name in used if SPARE_NAME.match(name).group(2) in kinds)


def measure_reach(dump, used, reach):
    """Reach of each kind from the spares left: their count, the worst cell, the cells out of reach
    with their distance and place, and the groups alone in reach of some cell. A kind with a used
    spare also has its used spares and the cells that no spare of the kind reaches, used or not."""
    groups = spare_groups(dump)[0]
    cells = reach_cells(dump, used)
    measured = {}
    for label, kinds in REACH_KINDS.items():
        points = kind_points(dump, groups, kinds, used)
        if not points:
            measured[label] = None
            continue
        worst, out, alone = nearest(cells, points, reach)
        spent = used_of_kind(used, kinds)
        everywhere = set(nearest(cells, kind_points(dump, groups, kinds), reach)[1]) if spent else set()
        measured[label] = {"spares": len(points), "worst": worst, "out": out, "alone": alone, "spent": spent,
                           "everywhere": everywhere}
    return cells, measured


def place(name, where):
    return f"{name} ({where[0]:.2f}, {where[1]:.2f})" if where else "-"


def farthest(cells):
    name = max(cells, key=lambda cell: cells[cell][0])
    return cells[name][0], place(name, cells[name][1])


def check(dump, synthesized, fraction, reach, edge, used=None, allowance=None):
    lines = []
    failures = []
    used = used or {}
    units = dump["units"]
    die = dump["die"]
    band = round(edge * units)
    inner = (die[0] + band, die[1] + band, die[2] - band, die[3] - band)

    # Groups by name
    groups, digits, strays = spare_groups(dump)
    for name in strays:
        failures.append(f"{name}: not a spare name (spare_g<group>_<kind>)")
    spares = [name for members in groups.values() for kind, name in members.items() if kind != "tie"]
    needed = math.ceil(round(fraction * synthesized, 6))
    ties = sum(1 for members in groups.values() if "tie" in members)
    lines.append(f"level {dump['design']}: {len(spares)} spares and {ties} tie cells in {len(groups)} groups, "
                 f"{needed} spares needed ({fraction:g} of {synthesized} synthesized cells)")
    flops = sum(1 for members in groups.values() if "sdfh" in members)
    used_flops = len(used_of_kind(used, ("sdfh",)))
    if used_flops:
        lines.append(f"{flops - used_flops} spare flops (SDFH), outside scan by design, and {used_flops} used")
    else:
        lines.append(f"{flops} spare flops (SDFH), outside scan by design")
    if not groups:
        failures.append("no spares: no cell named spare_g<group>_<kind>")

    # Used spares are no longer spare, so only the rest count towards the spares needed.
    left = len([name for name in spares if name not in used])
    if used:
        lines.append(f"{len(used)} spares used by the change, {left} left, {needed} needed")
        if left < needed:
            failures.append(f"{left} spares left after {len(used)} used, fewer than the {needed} needed")
    elif len(spares) < needed:
        failures.append(f"{len(spares)} spares, fewer than the {needed} needed")
    if groups and sorted(groups) != list(range(len(groups))):
        failures.append(f"groups are not numbered 0 to {len(groups) - 1}")
    width = 3 if len(groups) >= 100 else 2
    for name in sorted(name for name, count in digits.items() if count != width):
        failures.append(f"{name}: group number not {width} digits")
    for name, entry in sorted(used.items()):
        if name not in dump["insts"]:
            failures.append(f"{name}: used, but not in the layout")
        elif dump["insts"][name]["master"] != entry["master"]:
            failures.append(f"{name}: {dump['insts'][name]['master']}, used as {entry['master']}")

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
            if not inst["dont_touch"] and name not in used:
                failures.append(f"{name}: no dont_touch")

    # Used spares, each pin on the net of its line
    on_list = {}
    for name, entry in sorted(used.items()):
        pins = dump["pins"].get(name, [])
        for pin, direction, net in pins:
            if pin not in entry["pins"]:
                failures.append(f"{name}: pin {pin} on {net} is not in the used list")
            elif net != entry["pins"][pin]:
                failures.append(f"{name}: pin {pin} on {'no net' if net == '-' else net}, "
                                f"not on {entry['pins'][pin]} as listed")
            else:
                on_list.setdefault(net, set()).add((name, pin, direction))
        for pin in sorted(set(entry["pins"]) - {pin for pin, _, _ in pins}):
            failures.append(f"{name}: no pin {pin}, which the used list names")

    # Wiring
    for group, members in sorted(groups.items()):
        tie_net = "spare_g" + str(group).zfill(width) + "_low"
        expected = set(on_list.get(tie_net, ()))
        for kind, name in sorted(members.items()):
            if name in used:
                continue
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

    # Reach, from the spares left
    cells, measured = measure_reach(dump, used, reach)
    if not cells:
        failures.append("no placed standard cells to reach")
    lines.append(f"reach over {len(cells)} cells, limit {reach:g} um")
    lines.append(f"{'kind':10s} {'spares':>6s} {'worst um':>9s} {'out':>5s}  worst cell")
    sole = {}
    notes = []
    for label, kind in measured.items():
        if kind is None:
            lines.append(f"{label:10s} {0:6d} {'-':>9s} {'-':>5s}")
            failures.append(f"{label}: no spare of this kind")
            continue
        worst, cell, where = kind["worst"]
        out, spent = kind["out"], kind["spent"]
        for group, names in kind["alone"].items():
            sole.setdefault(group, set()).update(names)
        lines.append(f"{label:10s} {kind['spares']:6d} {worst:9.2f} {len(out):5d}  {place(cell, where)}")
        if not spent:
            if out:
                failures.append(f"{label}: {len(out)} cells out of reach, worst {worst:.2f} um at {place(cell, where)}")
            continue

        # Reach lost to a used spare
        entry = (allowance or {}).get(label)
        named = entry["cells"] if entry else set()
        unnamed = {name: out[name] for name in out if name not in named}
        stuck = {name: out[name] for name in out if name in named and name in kind["everywhere"]}
        excused = {name: out[name] for name in out if name in named and name not in kind["everywhere"]}
        note = f"{label}: {len(spent)} used ({', '.join(spent)}), {len(out)} cells out of reach of the rest"
        if entry:
            note += f", {len(excused)} of them allowed up to {entry['farthest']:.2f} um"
            if named - set(out):
                note += f"; {len(named - set(out))} named cells are in reach or not in the layout"
        notes.append(note)
        if unnamed:
            distance, spot = farthest(unnamed)
            unlisted = " that the allowance does not name" if allowance is not None else ""
            failures.append(f"{label}: {len(unnamed)} cells out of reach{unlisted}, worst {distance:.2f} um at {spot}")
        if stuck:
            distance, spot = farthest(stuck)
            failures.append(f"{label}: {len(stuck)} named cells out of reach of the used spares too, "
                            f"worst {distance:.2f} um at {spot}")
        if excused:
            distance, spot = farthest(excused)
            if distance > entry["farthest"] + 1e-9:
                failures.append(f"{label}: named cells out of reach up to {distance:.2f} um at {spot}, "
                                f"farther than the {entry['farthest']:.2f} um allowed")
    lines += notes
    if allowance is not None:
        for label in allowance:
            if not used_of_kind(used, REACH_KINDS[label]):
                failures.append(f"allowance: kind {label.replace(' ', '_')} has no used spare")
        for label, kinds in REACH_KINDS.items():
            if label not in allowance and used_of_kind(used, kinds):
                failures.append(f"allowance: no kind line for {label.replace(' ', '_')}, whose spares "
                                f"{', '.join(used_of_kind(used, kinds))} are used")

    # The bad copies take their faults into a group whose spares are all unused.
    spent_groups = {int(SPARE_NAME.match(name).group(1)) for name in used}
    sole = {group: names for group, names in sole.items() if group not in spent_groups}
    needed_group = max(sole, key=lambda number: (len(sole[number]), -number)) if sole else None
    if sole:
        unused = " with no used spare" if used else ""
        lines.append(f"group {needed_group} is the only group in reach of {len(sole[needed_group])} cells "
                     f"for some kind, the most of any group{unused}")
    return lines, failures, needed_group


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True)
    parser.add_argument("--summary", required=True, help="synthesis summary giving the level's cell count")
    parser.add_argument("--fraction", type=float, required=True, help="spares needed per synthesized cell")
    parser.add_argument("--reach-um", type=float, default=25.0)
    parser.add_argument("--edge-um", type=float, required=True, help="width of the band along the die edge")
    parser.add_argument("--used", help="spares that a change uses, with the net of each pin")
    parser.add_argument("--allowance", help="cells that may lose reach to the used spares, and how far")
    parser.add_argument("--report")
    parser.add_argument("--needed-group", help="file to write the group that alone reaches the most cells")
    args = parser.parse_args(argv)
    if args.allowance and not args.used:
        parser.error("--allowance needs --used")

    needed_group = None
    try:
        used = read_used(args.used) if args.used else None
        allowance = read_allowance(args.allowance) if args.allowance else None
        lines, failures, needed_group = check(read_dump(args.dump), read_cell_count(args.summary),
                                              args.fraction, args.reach_um, args.edge_um, used, allowance)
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
