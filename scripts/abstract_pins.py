#!/usr/bin/env python3
"""Gives a block abstract's pins back the metal of their own nets.

The abstract writer keeps the wires within a band along the block's edge as blockages, its pins'
shapes among them. Metal on a pin's layer that touches the pin is that pin's net, so it is taken
out of the blockages and added to the pin's port, until no blockage touches a pin. A router or
checker then sees one net there, and no end of line of the top's wire against blockage.
"""

import argparse
import re
import sys

RECT = re.compile(r"^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\s*$")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;\s*$")


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--edge", type=float, required=True, help="width of the band kept as drawn, um")
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    text = open(args.input).read()
    lines = text.split("\n")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        sys.exit("abstract_pins: the abstract has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    slack = 1e-6

    # Only shapes that lie wholly in the band are drawn wires; the rest closes the inside.
    def in_band(box):
        return (box[0] >= width - args.edge - slack or box[2] <= args.edge + slack
                or box[1] >= height - args.edge - slack or box[3] <= args.edge + slack)

    # Pins' port shapes and the blockages, by layer
    pins = {}
    obstructions = []
    supplies = set()
    section = None
    pin = None
    layer = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if section == "pin" and re.match(r"USE\s+(POWER|GROUND)\s*;", stripped):
            supplies.add(pin)
        if stripped.startswith("PIN "):
            section, pin, layer = "pin", stripped.split()[1], None
        elif stripped == "OBS":
            section, layer = "obs", None
        elif stripped.startswith("END") and section == "pin" and stripped == f"END {pin}":
            section = None
        elif stripped == "END" and section == "obs":
            section = None
        match = LAYER.match(line)
        if match:
            layer = match.group(1)
        match = RECT.match(line)
        if match and section in ("pin", "obs"):
            box = tuple(float(value) for value in match.group(2, 3, 4, 5))
            if section == "pin":
                pins.setdefault(pin, []).append((layer, box, index))
            else:
                obstructions.append((layer, box, index))
    if not pins or not obstructions:
        sys.exit("abstract_pins: no pins or no blockages in the abstract")

    # Blockages that touch a pin's metal, followed along until none is left
    moved = {}
    taken = set()
    for name, shapes in pins.items():
        if name in supplies:
            continue
        frontier = [(layer, box) for layer, box, _ in shapes]
        while frontier:
            layer, box = frontier.pop()
            for other_layer, other, index in obstructions:
                if index in taken or other_layer != layer or not in_band(other) or not touches(box, other):
                    continue
                taken.add(index)
                moved.setdefault(name, []).append((layer, other))
                frontier.append((layer, other))

    # Rewrite: the moved shapes leave the blockages and join the first port of their pin
    output = []
    section = None
    pin = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if index in taken:
            continue
        if stripped.startswith("PIN "):
            section, pin = "pin", stripped.split()[1]
        if section == "pin" and stripped == "END" and pin in moved:
            indent = line[: len(line) - len(line.lstrip())]
            for layer, box in moved.pop(pin):
                output.append(f"{indent}  LAYER {layer} ;")
                output.append(f"{indent}    RECT  {box[0]:g} {box[1]:g} {box[2]:g} {box[3]:g} ;")
        if stripped == f"END {pin}":
            section = None
        output.append(line)
    if moved:
        sys.exit(f"abstract_pins: no port to extend for {', '.join(sorted(moved))}")

    # Layers left with no shape under OBS would be empty statements
    text = "\n".join(output)
    text = re.sub(r"(\n\s*LAYER \S+ ;)+(\n\s*END\n)", r"\2", text)
    text = re.sub(r"(\n\s*LAYER \S+ ;)(?=\n\s*LAYER )", "", text)
    open(args.output, "w").write(text)
    print(f"abstract_pins: {len(taken)} blockage shapes joined the ports of {len(pins) - len(supplies)} signal pins")


if __name__ == "__main__":
    main()
