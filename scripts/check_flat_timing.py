#!/usr/bin/env python3
"""Judge the flat timing sessions of the engine: slack, parasitics and the paths across each partition's edge."""

import argparse
import os
import re
import sys


class ReportError(Exception):
    pass


TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def read(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def _point(lines, index):
    # The point's name, without the note in parentheses that may follow it or wrap to the next line
    name = lines[index].split(":", 1)[1].strip()
    name = re.sub(r"\s*\(.*$", "", name)
    return name


def parse_paths(text, source="report"):
    """The paths of a report_checks report, each a dict; an empty list for 'No paths found.'"""
    lines = text.splitlines()
    paths = []
    path = None
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            path = {"start": _point(lines, index), "end": None, "group": None, "type": None,
                    "slack": None, "launch_clock": None, "capture_clock": None}
            paths.append(path)
        elif path is None:
            continue
        elif line.startswith("Endpoint:"):
            path["end"] = _point(lines, index)
        elif line.startswith("Path Group:"):
            path["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            path["type"] = line.split(":", 1)[1].strip()
        else:
            clock = re.match(r"^\s*-?[\d.]+\s+-?[\d.]+\s+clock (\S+) \((rise|fall) edge\)", line)
            if clock:
                key = "launch_clock" if path["launch_clock"] is None else "capture_clock"
                path[key] = clock.group(1)
            slack = re.match(r"^\s*(-?[\d.]+|-?inf)\s+slack \((MET|VIOLATED)\)", line, re.IGNORECASE)
            if slack:
                path["slack"] = float(slack.group(1))
    for path in paths:
        if path["end"] is None or path["slack"] is None or path["type"] not in ("max", "min"):
            raise ReportError(f"{source}: a path from {path['start']} is cut short")
    if not paths and not re.search(r"^No paths found\.", text, re.MULTILINE):
        raise ReportError(f"{source}: neither paths nor 'No paths found.'")
    return paths


def parse_slack(text, source="slack.rpt"):
    """Time unit in ps, the partition instances, and worst and total slack of both sides in ps."""
    unit = re.search(r"^\s*time 1(fs|ps|ns|us)\s*$", text, re.MULTILINE)
    if not unit:
        raise ReportError(f"{source}: no time unit")
    scale = TIME_UNITS[unit.group(1)]
    figures = {"scale": scale}
    parts = re.search(r"^parts (.*)$", text, re.MULTILINE)
    if not parts:
        raise ReportError(f"{source}: no partition instances")
    figures["parts"] = parts.group(1).split()
    for key, pattern in (("setup_wns", r"worst slack max"), ("hold_wns", r"worst slack min"),
                         ("setup_tns", r"tns max"), ("hold_tns", r"tns min")):
        found = re.search(rf"^{pattern} (-?[\d.]+)\s*$", text, re.MULTILINE)
        if not found:
            raise ReportError(f"{source}: no line '{pattern}'")
        figures[key] = float(found.group(1)) * scale
    return figures


def parse_annotation(text, source="annotation.rpt"):
    """Counts of unannotated and partly annotated drivers, and the load count of each unannotated one."""
    whole = re.search(r"^Found (\d+) unannotated drivers\.", text, re.MULTILINE)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.", text, re.MULTILINE)
    if not whole or not partial:
        raise ReportError(f"{source}: no driver counts")
    loads = {}
    for name, count in re.findall(r"^load (\S+) (\S+)$", text, re.MULTILINE):
        loads[name] = int(count) if count.isdigit() else None
    if len(loads) != int(whole.group(1)):
        raise ReportError(f"{source}: {whole.group(1)} unannotated drivers but {len(loads)} load counts")
    return {"unannotated": int(whole.group(1)), "partial": int(partial.group(1)), "loads": loads}


def worst(paths):
    return min(paths, key=lambda path: path["slack"]) if paths else None


def describe(path, scale):
    if path is None:
        return "no path"
    return f"{path['slack'] * scale:8.1f} ps  {path['start']} -> {path['end']} ({path['group']})"


def judge_session(folder, bridge):
    """Lines of the session's report and the failures found."""
    lines = []
    failures = []
    name = os.path.basename(folder.rstrip("/"))
    try:
        slack = parse_slack(read(os.path.join(folder, "slack.rpt")), f"{name}/slack.rpt")
        annotation = parse_annotation(read(os.path.join(folder, "annotation.rpt")), f"{name}/annotation.rpt")
    except ReportError as error:
        return [f"{name}: {error}"], [f"{name}: {error}"]
    scale = slack["scale"]

    lines.append(f"{name}: setup WNS {slack['setup_wns']:.1f} ps, TNS {slack['setup_tns']:.1f} ps; "
                 f"hold WNS {slack['hold_wns']:.1f} ps, TNS {slack['hold_tns']:.1f} ps")
    for side in ("setup", "hold"):
        if slack[f"{side}_wns"] < 0:
            failures.append(f"{name}: {side} WNS {slack[side + '_wns']:.1f} ps")

    loaded = {pin: count for pin, count in annotation["loads"].items() if count is None or count > 0}
    lines.append(f"{name}: {annotation['unannotated']} drivers without parasitics, {len(loaded)} of them loaded; "
                 f"{annotation['partial']} partly annotated")
    if loaded:
        sample = ", ".join(sorted(loaded)[:5])
        failures.append(f"{name}: {len(loaded)} loaded nets have no parasitics, such as {sample}")
    if annotation["partial"]:
        failures.append(f"{name}: {annotation['partial']} drivers are only partly annotated")

    reports = [("setup", "setup.rpt"), ("hold", "hold.rpt")]
    for part in slack["parts"]:
        label = part.split("/")[-1]
        for side in ("in", "out"):
            for check in ("setup", "hold"):
                reports.append((f"{label} {side} {check}", f"boundary_{label}_{side}_{check}.rpt"))
    if bridge:
        for side in ("in", "out"):
            for check in ("setup", "hold"):
                reports.append((f"AXI {side} {check}", f"axi_{side}_{check}.rpt"))

    for label, file in reports:
        try:
            paths = parse_paths(read(os.path.join(folder, file)), f"{name}/{file}")
        except ReportError as error:
            failures.append(str(error))
            continue
        if not paths:
            failures.append(f"{name}/{file}: no path, so nothing was timed there")
            continue
        path = worst(paths)
        lines.append(f"  {label:24s} {describe(path, scale)}")
        if path["slack"] < 0:
            failing = sum(1 for other in paths if other["slack"] < 0)
            failures.append(f"{name} {label}: {failing} of {len(paths)} paths reported fail, worst {describe(path, scale)}")
    return lines, failures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", required=True, help="folder with one folder MODE-CORNER per session")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--parts", nargs="+", required=True, help="partition instances that must be present")
    parser.add_argument("--bridge-mode", action="append", default=[], help="mode whose AXI ports are timed against the bridge")
    parser.add_argument("--report")
    args = parser.parse_args(argv)

    lines = []
    failures = []
    for mode in args.modes:
        for corner in args.corners:
            folder = os.path.join(args.sessions, f"{mode}-{corner}")
            session_lines, session_failures = judge_session(folder, mode in args.bridge_mode)
            lines += session_lines
            failures += session_failures
            try:
                parts = parse_slack(read(os.path.join(folder, "slack.rpt")))["parts"]
            except ReportError:
                continue
            for part in args.parts:
                if part not in parts:
                    failures.append(f"{mode}-{corner}: partition instance {part} is not in the design")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("flat timing: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
