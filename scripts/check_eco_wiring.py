#!/usr/bin/env python3
"""Holds an ECO's final DEF to its start: only the ECO's own nets may change their wiring, and the
clock nets, the named nets and the supply wiring stay exactly as they were."""

import argparse
import re
import sys
from collections import Counter

ENTRY_START = re.compile(r"^\s*- (\S+)")


def section(lines, name, path):
    start = end = None
    for number, line in enumerate(lines):
        if start is None and re.match(rf"^{name} \d+ ;", line):
            start = number
        elif start is not None and line.startswith(f"END {name}"):
            end = number
            break
    if start is None or end is None:
        raise SystemExit(f"check_eco_wiring: no {name} section in {path}")
    return start, end


def entries(lines, name, path):
    """Each entry of a section, by name, as its words."""
    start, end = section(lines, name, path)
    found = {}
    number = start + 1
    while number < end:
        match = ENTRY_START.match(lines[number])
        if not match:
            raise SystemExit(f"check_eco_wiring: {path}:{number + 1}: no entry starts here: {lines[number].strip()}")
        first = number
        while not lines[number].rstrip().endswith(";"):
            number += 1
            if number >= end:
                raise SystemExit(f"check_eco_wiring: {path}: the entry of {match.group(1)} in {name} has no end")
        if match.group(1) in found:
            raise SystemExit(f"check_eco_wiring: {path}: {match.group(1)} is listed twice in {name}")
        found[match.group(1)] = " ".join(lines[first:number + 1]).split()
        number += 1
    return found


def wiring(words):
    """The words from the first wiring keyword on, without the connections ahead of it."""
    for index, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER") and index > 0 and words[index - 1] == "+":
            return words[index - 1:]
    return []


def is_clock(words):
    return any(words[index] == "USE" and words[index + 1] == "CLOCK" for index in range(len(words) - 1))


def segments(words):
    """The wiring's segments, each as its words, without the keyword ahead of the first."""
    words = wiring(words)[2:]
    if words and words[-1] == ";":
        words = words[:-1]
    found, current = [], []
    for word in words:
        if word == "NEW":
            found.append(" ".join(current))
            current = []
        else:
            current.append(word)
    if current:
        found.append(" ".join(current))
    return found


def connections(words):
    text = " ".join(words)
    text = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|USE)\b", text, maxsplit=1)[0]
    return {(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)}


def stub_faults(name, start_words, final_words, new_pins, faults):
    """A stubbed net keeps every segment of its wiring and gains only its new pins."""
    start, final = Counter(segments(start_words)), Counter(segments(final_words))
    lost = start - final
    if lost:
        faults.append(f"stubbed net {name} lost {sum(lost.values())} of its segments")
    gained = connections(final_words) - connections(start_words)
    expected = {(inst.replace("\\", ""), pin) for inst, pin in new_pins}
    if gained != expected or connections(start_words) - connections(final_words):
        faults.append(f"stubbed net {name} connects other pins than its old ones and {sorted(expected)}")
    return sum((start & final).values()), sum((final - start).values())


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the released layout")
    parser.add_argument("--final", required=True, help="DEF of the ECO's layout")
    parser.add_argument("--changed", required=True, help="file with the ECO's nets, one a line")
    parser.add_argument("--hold", action="append", default=[], help="a net whose wiring must not change")
    parser.add_argument("--stubs", help="stubs of the ECO: net, old pin's instance and pin, new pin's instance and pin; "
                                        "such a net keeps every segment and gains only the stub's and the new pins")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.changed) as handle:
        changed = {line.strip() for line in handle if line.strip()}
    if not changed:
        raise SystemExit(f"check_eco_wiring: no net in {args.changed}")
    start_lines = read(args.start)
    final_lines = read(args.final)
    start = entries(start_lines, "NETS", args.start)
    final = entries(final_lines, "NETS", args.final)
    start_special = entries(start_lines, "SPECIALNETS", args.start)
    final_special = entries(final_lines, "SPECIALNETS", args.final)

    stubs = {}
    if args.stubs:
        with open(args.stubs) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if len(words) != 5:
                    raise SystemExit(f"check_eco_wiring: {args.stubs}:{number}: unparsed line: {line.strip()}")
                stubs.setdefault(words[0], set()).add((words[3], words[4]))

    faults = []
    for name in args.hold:
        if name not in start or name not in final:
            faults.append(f"held net {name} is missing from {args.start if name not in start else args.final}")
        elif name in changed:
            faults.append(f"held net {name} is one of the ECO's nets")

    # Signal nets
    rewired = []
    stubbed = []
    clocks = [name for name, words in start.items() if is_clock(words)]
    for name, words in start.items():
        if name not in final:
            if name not in changed:
                faults.append(f"net {name} is gone")
            continue
        if name in stubs:
            kept, added = stub_faults(name, words, final[name], stubs[name], faults)
            stubbed.append(f"{name} ({kept} segments kept, {added} added)")
            continue
        if wiring(words) != wiring(final[name]):
            rewired.append(name)
            if name not in changed:
                kind = "clock net" if name in clocks else "held net" if name in args.hold else "net"
                faults.append(f"{kind} {name} was rerouted")
        elif words != final[name] and name not in changed:
            faults.append(f"net {name} connects other pins")
    added = sorted(set(final) - set(start))
    for name in added:
        if name not in changed:
            faults.append(f"net {name} is new but not one of the ECO's nets")

    # Supplies
    for name in sorted(set(start_special) | set(final_special)):
        if start_special.get(name) != final_special.get(name):
            faults.append(f"special net {name} differs")

    held_clocks = [name for name in clocks if name in final and name not in rewired and name not in stubs]
    lines = [
        f"ECO wiring: {args.final} against {args.start}",
        f"signal nets: {len(start)} at the start, {len(final)} at the end, {len(added)} new ({', '.join(added) or 'none'})",
        f"rerouted: {len(rewired)} ({', '.join(sorted(rewired)) or 'none'}); the ECO's nets: {', '.join(sorted(changed))}",
        f"clock nets: {len(clocks)} at the start, {len(held_clocks)} with their wiring unchanged",
        f"stubs: {', '.join(stubbed) or 'none'}",
        f"held nets: {', '.join(f'{name} unchanged' if name not in rewired else f'{name} REROUTED' for name in args.hold) or 'none'}",
        f"special nets: {len(start_special)}, {'all unchanged' if not any('special net' in fault for fault in faults) else 'some differ'}",
    ]
    lines += [f"FAIL: {fault}" for fault in faults]
    lines.append(f"ECO wiring: {'FAIL' if faults else 'PASS'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
