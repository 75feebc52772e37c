#!/usr/bin/env python3
"""Judge the split of the static drop between the partition and the top, from the two sign-off reports."""

import argparse
import hashlib
import json
import os
import re
import sys

DROP = re.compile(r"^\s*(-?[\d.]+)\s*%")


class FigureError(Exception):
    pass


def drops(path):
    """{net: percent} from the ir check of a sign-off report, {net: reason} for the nets it could not measure,
    and the report."""
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise FigureError(f"{path}: not JSON ({error})")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise FigureError(f"{path}: the run has no ir check (verdict {report.get('verdict')})")
    found = {}
    unmeasured = {}
    for item in ir.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if match and item.get("status") != "error":
            found[name[len("drop/"):]] = float(match.group(1))
        else:
            unmeasured[name[len("drop/"):]] = item.get("text", "")
    if not found and not unmeasured:
        raise FigureError(f"{path}: the ir check gives no drop by net")
    return found, unmeasured, report


def stale_layouts(report):
    """DEF files that the report names whose contents have changed since the run."""
    changed = []
    for name, digest in report.get("inputs", {}).items():
        if not name.endswith(".def") or not os.path.isfile(name):
            continue
        sha = hashlib.sha256()
        with open(name, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
        if sha.hexdigest() != digest:
            changed.append(name)
    return changed


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part-signoff", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top-signoff", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--core-net", default="VDD")
    parser.add_argument("--pll-net", default="VDDPLL")
    parser.add_argument("--part-pct", type=float, required=True)
    parser.add_argument("--top-pct", type=float, required=True)
    parser.add_argument("--pll-pct", type=float, required=True)
    parser.add_argument("--core-pct", type=float, required=True, help="limit of the two levels' drops added on the core rail")
    parser.add_argument("--report")
    args = parser.parse_args(argv)

    lines = [f"{'level':10s} {'net':8s} {'drop %':>8s} {'limit %':>8s}"]
    failures = []
    figures = {}
    for level, path, wanted in (("partition", args.part_signoff, [(args.core_net, args.part_pct)]),
                                ("top", args.top_signoff, [(args.core_net, args.top_pct), (args.pll_net, args.pll_pct)])):
        try:
            found, unmeasured, report = drops(path)
        except FigureError as error:
            failures.append(str(error))
            continue
        for name in stale_layouts(report):
            failures.append(f"{path}: {name} has changed since that run")
        for net, limit in wanted:
            if net not in found:
                reason = f" ({unmeasured[net]})" if net in unmeasured else ""
                failures.append(f"{path}: no drop figure for {net}{reason}")
                continue
            figures[(level, net)] = found[net]
            lines.append(f"{level:10s} {net:8s} {found[net]:8.3f} {limit:8.3f}")
            if found[net] > limit:
                failures.append(f"{level} {net}: drop {found[net]:.3f}% over {limit:g}%")
        for net in sorted(set(found) - {net for net, limit in wanted}):
            lines.append(f"{level:10s} {net:8s} {found[net]:8.3f} {'-':>8s}")

    if ("partition", args.core_net) in figures and ("top", args.core_net) in figures:
        total = figures[("partition", args.core_net)] + figures[("top", args.core_net)]
        lines.append(f"{'both':10s} {args.core_net:8s} {total:8.3f} {args.core_pct:8.3f}")
        if total > args.core_pct:
            failures.append(f"{args.core_net}: the two levels drop {total:.3f}%, over {args.core_pct:g}%")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("drop split: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
