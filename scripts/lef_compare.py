#!/usr/bin/env python3
"""Compares two abstracts for what they give a router: the same pins with the same shapes, and the
same blockages and cuts. The order of the pins is free, since a database read from DEF lists its
supply pins first."""

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*PIN (\S+)")


def blocks(path):
    """The file's lines outside pins, in order, and each pin's lines, by name."""
    others, pins = [], {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        sys.exit(f"lef_compare: {path} is empty")
    number = 0
    while number < len(lines):
        match = PIN_START.match(lines[number])
        if not match:
            others.append(lines[number])
            number += 1
            continue
        name = match.group(1)
        end = re.compile(rf"^\s*END {re.escape(name)}\s*$")
        first = number
        while not end.match(lines[number]):
            number += 1
            if number == len(lines):
                sys.exit(f"lef_compare: {path}: pin {name} has no end")
        if name in pins:
            sys.exit(f"lef_compare: {path}: pin {name} is listed twice")
        pins[name] = lines[first:number + 1]
        number += 1
    return others, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("new")
    parser.add_argument("reference")
    args = parser.parse_args()

    new_others, new_pins = blocks(args.new)
    old_others, old_pins = blocks(args.reference)
    faults = []
    for name in sorted(new_pins.keys() - old_pins.keys()):
        faults.append(f"pin {name} is new")
    for name in sorted(old_pins.keys() - new_pins.keys()):
        faults.append(f"pin {name} is missing")
    for name in sorted(new_pins.keys() & old_pins.keys()):
        if new_pins[name] != old_pins[name]:
            faults.append(f"pin {name} differs")
    if new_others != old_others:
        for number, (new, old) in enumerate(zip(new_others, old_others)):
            if new != old:
                faults.append(f"outside the pins, line {number + 1} of the rest differs: {new.strip()} / {old.strip()}")
                break
        if len(new_others) != len(old_others):
            faults.append(f"outside the pins, {len(new_others)} lines against {len(old_others)}")

    for fault in faults[:20]:
        print(f"lef_compare: {fault}")
    if faults:
        sys.exit(f"lef_compare: {args.new} differs from {args.reference} ({len(faults)} differences)")
    print(f"lef_compare: {args.new} gives the same {len(new_pins)} pins, blockages and cuts as {args.reference}")


if __name__ == "__main__":
    main()
