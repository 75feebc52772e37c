#!/usr/bin/env python3
"""Reads the named nets of a SPEF and requires each to be one resistor network that joins every one
of its pins. A metal-only change joins a stub to a net at an old pin's shape; an extraction that
left the stub apart would give the new pin a network of its own, which this check fails."""

import argparse
import re
import sys

NAME = re.compile(r"^\*(\d+)\s+(\S+)$")


def plain(name):
    """Names compared without their escapes, as DEF, SPEF and the database escape differently."""
    return name.replace("\\", "")


def read_nets(path):
    names = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                names.append(plain(words[0]))
    if not names:
        raise SystemExit(f"spef_connected: no net named in {path}")
    return names


def read_spef(path, wanted):
    """The pins and resistors of each wanted net, by its plain name."""
    index = {}
    nets = {}
    net = None
    part = None
    in_map = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                match = NAME.match(text)
                if match:
                    if plain(match.group(2)) in wanted:
                        index["*" + match.group(1)] = plain(match.group(2))
                    continue
                if text.startswith("*"):
                    in_map = False
            if text.startswith("*D_NET"):
                words = text.split()
                name = index.get(words[1], plain(words[1]))
                if name in wanted:
                    if name in nets:
                        raise SystemExit(f"spef_connected: {path}:{number}: {name} has two D_NET entries")
                    net = nets[name] = {"pins": [], "res": []}
                else:
                    net = None
                part = None
                continue
            if net is None:
                continue
            if text.startswith("*END"):
                net = None
                continue
            if text in ("*CONN", "*CAP", "*RES"):
                part = text
                continue
            if not text or text.startswith("//"):
                continue
            words = text.split()
            if part == "*CONN":
                if words[0] not in ("*I", "*P") or len(words) < 3:
                    raise SystemExit(f"spef_connected: {path}:{number}: unread line in *CONN: {text}")
                net["pins"].append(words[1])
            elif part == "*RES":
                if len(words) != 4 or not words[0].isdigit():
                    raise SystemExit(f"spef_connected: {path}:{number}: unread line in *RES: {text}")
                net["res"].append((words[1], words[2]))
            elif part != "*CAP":
                raise SystemExit(f"spef_connected: {path}:{number}: line outside *CONN, *CAP and *RES: {text}")
    return nets


def groups(net):
    parent = {}

    def find(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for first, second in net["res"]:
        parent[find(first)] = find(second)
    found = {}
    for pin in net["pins"]:
        found.setdefault(find(pin), []).append(pin)
    return list(found.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", required=True, action="append",
                        help="file whose lines name a net in their first word (may repeat)")
    parser.add_argument("--report")
    args = parser.parse_args()

    wanted = []
    for path in args.nets:
        for name in read_nets(path):
            if name not in wanted:
                wanted.append(name)
    nets = read_spef(args.spef, set(wanted))
    lines = []
    failed = 0
    for name in wanted:
        net = nets.get(name)
        if net is None:
            lines.append(f"FAIL {name}: no D_NET in the SPEF")
            failed += 1
            continue
        found = groups(net)
        if len(net["pins"]) < 2:
            lines.append(f"FAIL {name}: {len(net['pins'])} pin in *CONN")
            failed += 1
        elif len(found) != 1:
            apart = "; ".join(" ".join(group[:4]) for group in found)
            lines.append(f"FAIL {name}: {len(net['pins'])} pins in {len(found)} networks ({apart})")
            failed += 1
        else:
            lines.append(f"ok   {name}: {len(net['pins'])} pins in one network of {len(net['res'])} resistors")
    verdict = "FAIL" if failed else "PASS"
    lines.append(f"SPEF connectivity: {len(wanted)} nets, {failed} split or missing; RESULT: {verdict}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
