#!/usr/bin/env python3
"""Splice the routed entries of an ECO's changed nets into the DEF that holds every other net's wiring."""

import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*- (\S+)")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_entries(lines, path):
    """Returns the NETS section's bounds and each net's (first, last) line."""
    start = end = None
    for number, line in enumerate(lines):
        if start is None and re.match(r"^NETS \d+ ;", line):
            start = number
        elif start is not None and line.startswith("END NETS"):
            end = number
            break
    if start is None or end is None:
        sys.exit(f"eco_splice: no NETS section in {path}")

    entries = {}
    number = start + 1
    while number < end:
        match = ENTRY_START.match(lines[number])
        if not match:
            sys.exit(f"eco_splice: {path}:{number + 1}: no net entry starts here: {lines[number].strip()}")
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
            if number >= end:
                sys.exit(f"eco_splice: {path}: the entry of {match.group(1)} has no end")
        name = match.group(1)
        if name in entries:
            sys.exit(f"eco_splice: {path}: net {name} is listed twice")
        entries[name] = (first, number)
        number += 1
    return start, end, entries


def connections(lines, bounds):
    """The (instance, pin) pairs of an entry, ahead of its wiring."""
    text = " ".join(lines[bounds[0]:bounds[1] + 1])
    text = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|USE)\b", text, maxsplit=1)[0]
    return sorted(TERM.findall(text))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="DEF with the held wiring and the changed nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the changed nets")
    parser.add_argument("--nets", required=True, help="file with one changed net a line")
    parser.add_argument("--stubs", help="file of stubs: net, old pin's instance and pin, new pin's instance and pin")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        changed = [line.strip() for line in handle if line.strip()]
    if not changed:
        sys.exit(f"eco_splice: no net in {args.nets}")
    with open(args.base) as handle:
        base = handle.read().split("\n")
    with open(args.routed) as handle:
        routed = handle.read().split("\n")

    _, _, base_entries = net_entries(base, args.base)
    _, _, routed_entries = net_entries(routed, args.routed)

    # Each changed net: same connections in both, wiring only in the routed one
    replacements = []
    for name in changed:
        if name not in base_entries or name not in routed_entries:
            sys.exit(f"eco_splice: net {name} is missing from {args.base if name not in base_entries else args.routed}")
        if connections(base, base_entries[name]) != connections(routed, routed_entries[name]):
            sys.exit(f"eco_splice: net {name} connects other pins in {args.routed} than in {args.base}")
        first, last = routed_entries[name]
        entry = routed[first:last + 1]
        if not any("+ ROUTED" in line for line in entry):
            sys.exit(f"eco_splice: net {name} has no wiring in {args.routed}")
        replacements.append((base_entries[name], entry))

    # Stubs: the routed session linked each net's new pins to one old pin on a net of its own,
    # named after the net with _stub. Its wiring is added to the net's own, which stays as it was.
    stubs = {}
    if args.stubs:
        with open(args.stubs) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 5:
                    sys.exit(f"eco_splice: {args.stubs}:{number}: unparsed line: {line.strip()}")
                name, anchor, anchor_pin, inst, pin = words
                pins = stubs.setdefault(name, {(anchor, anchor_pin)})
                pins.add((inst, pin))
    stub_names = {f"{name}_stub" for name in stubs}
    for name, pins in stubs.items():
        stub = f"{name}_stub"
        if name not in base_entries or stub not in routed_entries:
            sys.exit(f"eco_splice: stub of {name} is missing from {args.base if name not in base_entries else args.routed}")
        unescaped = {(inst.replace("\\", ""), pin) for inst, pin in connections(routed, routed_entries[stub])}
        if unescaped != {(inst.replace("\\", ""), pin) for inst, pin in pins}:
            sys.exit(f"eco_splice: {stub} connects other pins in {args.routed} than the stubs list")
        first, last = routed_entries[stub]
        text = "\n".join(routed[first:last + 1])
        if "+ ROUTED" not in text:
            sys.exit(f"eco_splice: {stub} has no wiring in {args.routed}")
        added = "NEW" + text.split("+ ROUTED", 1)[1].rstrip().rstrip(";").rstrip()
        first, last = base_entries[name]
        entry = base[first:last + 1]
        if not any("+ ROUTED" in line for line in entry) or not entry[-1].rstrip().endswith(";"):
            sys.exit(f"eco_splice: net {name} has no wiring to extend in {args.base}")
        entry[-1] = entry[-1].rstrip()[:-1].rstrip()
        entry += ["      " + line.strip() for line in added.split("\n")]
        entry[-1] += " ;"
        replacements.append(((first, last), entry))

    # The other nets of the routed session were special there, so its NETS section holds the
    # changed nets and only unwired others.
    for name, bounds in routed_entries.items():
        if name not in changed and name not in stub_names \
                and any("+ ROUTED" in line for line in routed[bounds[0]:bounds[1] + 1]):
            sys.exit(f"eco_splice: net {name} was routed in {args.routed} but is not a changed net")

    for (first, last), entry in sorted(replacements, reverse=True):
        base[first:last + 1] = entry

    with open(args.out, "w") as handle:
        handle.write("\n".join(base))
    lengths = ", ".join(f"{name} {len(entry)} lines" for (_, entry), name in zip(replacements, changed + list(stubs)))
    print(f"eco_splice: {len(changed)} nets and {len(stubs)} stubs spliced into {args.out} ({lengths})")


if __name__ == "__main__":
    main()
