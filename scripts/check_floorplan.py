#!/usr/bin/env python3
"""Hold a placed partition DEF and the flow's settings to the floorplan and scan targets.

The targets are those of the specification (sections Floorplan and Scan): 53% utilization within a
point, counting cells, taps and macros over the core; an aspect of about 1.2 with the long edge facing
east; row-buffer macros with their pins facing east and vector-store macros facing west, each clear of
cells by its keep-out; every pin on the east edge in one band at mid-height with clk in its middle;
signals routed on M1 to M6; four scan chains that hold every scan flop.
"""

import argparse
import re
import sys
from collections import defaultdict

UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01
ASPECT = 1.2
ASPECT_TOLERANCE = 0.05
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6"]
SCAN_CHAINS = 4
PINS_FACING = {"fakeram_256x128": "east", "fakeram7_256x32": "east", "fakeram7_64x256": "west"}
# Pins of the kit's macros lie on their west edge; these orientations turn them east.
EAST_FACING = {"FN", "S", "MY", "R180"}


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def sections(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
    if not match:
        sys.exit(f"the DEF has no {name} section")
    return [entry.strip() for entry in match.group(1).split(";") if entry.strip().startswith("-")]


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(value) / self.units for value in die.groups()]

        self.components = {}
        for entry in sections(text, "COMPONENTS"):
            words = entry.split()
            placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            location = None
            if placed:
                location = (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units, placed.group(4))
            self.components[words[1]] = (words[2], location)

        self.pins = {}
        for entry in sections(text, "PINS"):
            name = entry.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            special = "+ SPECIAL" in entry or "+ USE POWER" in entry or "+ USE GROUND" in entry
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "shape": [int(value) / self.units for value in layer.groups()[1:]] if layer else None,
                "at": (int(placed.group(2)) / self.units, int(placed.group(3)) / self.units) if placed else None,
                "supply": special,
            }

        self.nets = {}
        for entry in sections(text, "NETS"):
            name = entry.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])

        self.blockages = []
        match = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END\s+BLOCKAGES", text, re.S | re.M)
        if match:
            for entry in match.group(1).split(";"):
                if "PLACEMENT" in entry and "SOFT" not in entry and "PARTIAL" not in entry:
                    rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
                    if rect:
                        self.blockages.append([int(value) / self.units for value in rect.groups()])

        self.special_layers = set()
        match = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END\s+SPECIALNETS", text, re.S | re.M)
        if match:
            self.special_layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD \S+)\s+(M\d+)", match.group(1)))


def check(design, settings, sizes, report):
    faults = []
    x0, y0, x1, y1 = design.die
    margin = float(settings["core_margin"])
    core = (x0 + margin, y0 + margin, x1 - margin, y1 - margin)
    core_w, core_h = core[2] - core[0], core[3] - core[1]

    # Settings against the targets
    if abs(float(settings["core_utilization"]) - UTILIZATION) > 1e-6:
        faults.append(f"the flow aims at {settings['core_utilization']} utilization, not {UTILIZATION}")
    if abs(float(settings["core_aspect"]) - ASPECT) > 1e-6:
        faults.append(f"the flow aims at an aspect of {settings['core_aspect']}, not {ASPECT}")
    for key in ("min_routing_layer", "max_routing_layer", "pin_layer", "grid_pin_layer"):
        if settings.get(key) not in LAYERS:
            faults.append(f"{key} {settings.get(key)} is not one of {LAYERS[0]} to {LAYERS[-1]}")
    if settings.get("max_routing_layer") != LAYERS[-1]:
        faults.append(f"signals are routed up to {settings.get('max_routing_layer')}, not {LAYERS[-1]}")
    if int(settings.get("scan_chains", 0)) != SCAN_CHAINS:
        faults.append(f"the flow stitches {settings.get('scan_chains')} chains, not {SCAN_CHAINS}")

    # Utilization and aspect
    area = 0.0
    for name, (master, location) in design.components.items():
        if master not in sizes:
            faults.append(f"no LEF size for {master} ({name})")
            continue
        if location is None:
            faults.append(f"{name} is not placed")
        width, height = sizes[master]
        area += width * height
    utilization = area / (core_w * core_h)
    aspect = core_h / core_w
    report.append(f"core        {core_w:.2f} x {core_h:.2f} um, die {x1 - x0:.2f} x {y1 - y0:.2f} um")
    report.append(f"utilization {100 * utilization:.1f}% (cells, taps and macros {area:.0f} um2)")
    report.append(f"aspect      {aspect:.3f}")
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization {100 * utilization:.1f}% is not within a point of {100 * UTILIZATION:.0f}%")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE:
        faults.append(f"aspect {aspect:.3f} is not about {ASPECT}")

    # Macros: orientation, place, keep-outs
    halo_x, halo_y = float(settings["macro_halo_x"]), float(settings["macro_halo_y"])
    macros = []
    for name, (master, location) in design.components.items():
        if master not in PINS_FACING or location is None:
            continue
        width, height = sizes[master]
        x, y, orient = location
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        macros.append((name, box))
        facing = "east" if orient in EAST_FACING else "west"
        if facing != PINS_FACING[master]:
            faults.append(f"{name} ({master}) in {orient} has its pins facing {facing}, not {PINS_FACING[master]}")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            faults.append(f"{name} lies outside the core")
    expected = {master: 0 for master in PINS_FACING}
    for master, _ in design.components.values():
        if master in expected:
            expected[master] += 1
    if list(expected.values()) != [4, 2, 2]:
        faults.append(f"macro counts {expected} are not four 256x128, two 256x32 and two 64x256")
    for index, (name, box) in enumerate(macros):
        for other, other_box in macros[index + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append(f"macros {name} and {other} overlap")
    for macro, box in macros:
        zone = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
        if not any(b[0] <= zone[0] + 1e-3 and b[1] <= zone[1] + 1e-3 and b[2] >= zone[2] - 1e-3 and b[3] >= zone[3] - 1e-3
                   for b in design.blockages):
            faults.append(f"{macro} has no placement blockage over its keep-out")
    intruders = 0
    for name, (master, location) in design.components.items():
        if master in PINS_FACING or location is None or master not in sizes:
            continue
        width, height = sizes[master]
        cell = (location[0], location[1], location[0] + width, location[1] + height)
        for macro, box in macros:
            zone = (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
            if cell[0] < zone[2] - 1e-3 and zone[0] < cell[2] - 1e-3 and cell[1] < zone[3] - 1e-3 and zone[1] < cell[3] - 1e-3:
                intruders += 1
                if intruders <= 5:
                    faults.append(f"{name} lies in the keep-out of {macro}")
                break
    report.append(f"macros      {len(macros)}, {intruders} cells in their keep-outs")

    # Pins
    signal_pins = {name: pin for name, pin in design.pins.items() if not pin["supply"]}
    band = []
    for name, pin in signal_pins.items():
        if pin["at"] is None or pin["shape"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        if pin["layer"] not in LAYERS:
            faults.append(f"pin {name} is on {pin['layer']}")
        right = pin["at"][0] + pin["shape"][2]
        if abs(right - x1) > 1e-3:
            faults.append(f"pin {name} is not on the east edge (x = {pin['at'][0]:.3f})")
        band.append((pin["at"][1], name))
    if band:
        low, high = min(band)[0], max(band)[0]
        middle = (y0 + y1) / 2
        report.append(f"pins        {len(band)} on the east edge, band {low:.2f} to {high:.2f} um")
        if abs((low + high) / 2 - middle) > 0.1 * (y1 - y0):
            faults.append(f"the pin band ({low:.1f} to {high:.1f} um) is not at mid-height ({middle:.1f} um)")
        if "clk" in signal_pins and signal_pins["clk"]["at"]:
            clock = signal_pins["clk"]["at"][1]
            if abs(clock - (low + high) / 2) > (high - low) / 6:
                faults.append(f"clk at {clock:.1f} um is not in the middle of the band")
    for layer in design.special_layers:
        if layer not in LAYERS:
            faults.append(f"the power grid uses {layer}")

    # Scan chains
    loads = defaultdict(list)
    for net, terms in design.nets.items():
        for inst, pin in terms:
            loads[net].append((inst, pin))
    net_of = {}
    for net, terms in design.nets.items():
        for inst, pin in terms:
            net_of[(inst, pin)] = net
    flops = {name for name, (master, _) in design.components.items() if master.startswith("SDFH")}
    chained = set()
    for chain in range(SCAN_CHAINS):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        end = net_of.get(("PIN", f"scan_out[{chain}]"))
        if start is None or end is None:
            faults.append(f"scan chain {chain} has no scan_in or scan_out net")
            continue
        length = 0
        net = start
        seen = set()
        reached = False
        while not reached:
            if net in seen:
                faults.append(f"scan chain {chain} loops at net {net}")
                break
            seen.add(net)
            following = None
            frontier = [net]
            while frontier and following is None and not reached:
                current = frontier.pop()
                if current == end:
                    reached = True
                    break
                for inst, pin in loads[current]:
                    master = design.components.get(inst, ("", None))[0]
                    if pin == "SI" and inst in flops:
                        following = inst
                        break
                    if master.startswith(("BUF", "HB", "INV")) and pin == "A":
                        frontier.append(net_of.get((inst, "Y")))
            if reached or following is None:
                break
            if following in chained:
                faults.append(f"scan flop {following} is in two chains")
                break
            chained.add(following)
            length += 1
            net = net_of.get((following, "QN"))
        if not reached:
            faults.append(f"scan chain {chain} does not reach scan_out[{chain}] (stops after {length} flops)")
        report.append(f"scan chain  {chain}: {length} flops")
    if flops - chained:
        faults.append(f"{len(flops - chained)} of {len(flops)} scan flops are in no chain")

    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--report", help="file for the figures")
    args = parser.parse_args()

    report = []
    faults = check(Design(args.def_file), read_settings(args.settings), read_lef_sizes(args.lef), report)
    text = "\n".join(report) + "\n"
    print(text, end="")
    if args.report:
        open(args.report, "w").write(text)
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"floorplan check: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
