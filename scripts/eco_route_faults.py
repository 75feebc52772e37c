#!/usr/bin/env python3
"""Judges a router's violation report after an ECO: no violation may involve a net of the change.
Where a stub was routed on a net of its own, markers on that net, its stub or both are allowed,
since the two are one net once spliced. The check of the spliced layout then judges them."""

import argparse
import os
import re
import sys

MARKER = re.compile(r"violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")


def names(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--nets", required=True, help="the change's nets, one a line")
    parser.add_argument("--stubs", help="the stubs: net, old pin's instance and pin, new pin's instance and pin")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.drc):
        sys.exit(f"eco_route_faults: {args.drc} is missing")
    changed = {words[0] for words in names(args.nets)}
    stubs = set()
    if args.stubs:
        for words in names(args.stubs):
            if len(words) != 5:
                sys.exit(f"eco_route_faults: {args.stubs}: unparsed line: {' '.join(words)}")
            stubs.add(words[0])
    ours = changed | stubs | {f"{name}_stub" for name in stubs}

    with open(args.drc) as handle:
        text = handle.read()
    markers = MARKER.findall(text)
    if text.count("violation type:") != len(markers):
        sys.exit(f"eco_route_faults: {args.drc}: {text.count('violation type:') - len(markers)} markers not read")

    faults, joined, others = [], [], []
    for kind, sources, x0, y0, x1, y1, layer in markers:
        nets = set(re.findall(r"net:(\S+)", sources))
        line = f"{kind} on {layer} at ({x0}, {y0}) - ({x1}, {y1}): {sources}"
        if not nets & ours:
            others.append(line)
        elif any(nets <= {name, f"{name}_stub"} for name in stubs) and "inst:" not in sources:
            joined.append(line)
        else:
            faults.append(line)

    lines = [f"ECO route faults: {args.drc}, {len(markers)} markers",
             f"on the change's nets: {len(faults)}",
             f"between a net and its own stub, one net once spliced: {len(joined)}",
             f"on other nets and cells only, left as they were: {len(others)}"]
    lines += [f"  other: {line}" for line in others]
    lines += [f"FAIL: {line}" for line in faults]
    lines.append(f"ECO route faults: {'FAIL' if faults else 'PASS'}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines[:4] + [line for line in lines if line.startswith("FAIL")][:20] + lines[-1:]))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
