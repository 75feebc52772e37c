#!/usr/bin/env python3
"""Judge the clock insertion delay and skew of the flat sessions, the exported clock and the AXI registers' edges."""

import argparse
import os
import re
import sys

from check_flat_timing import ReportError, parse_paths, parse_slack, read

ROW = re.compile(r"^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)\s*$")


def _time(value):
    return None if value.startswith("-") and set(value) <= {"-"} else float(value)


def parse_arrivals(text, source="arrivals.rpt"):
    """Sinks as {pin: (kind, {clock: (early, late)})}, and ports and block pins as {name: {clock: (early, late)}}.

    Each time is the pin's rising arrival from the clock's rising edge, as report_arrival prints it.
    """
    sinks = {}
    ports = {}
    rows = None
    for number, line in enumerate(text.splitlines(), 1):
        if line.startswith("sink "):
            fields = line.split()
            if len(fields) != 3 or fields[2] not in ("register", "sram"):
                raise ReportError(f"{source}:{number}: bad sink line")
            rows = {}
            sinks[fields[1]] = (fields[2], rows)
        elif line.startswith(("port ", "pin ")):
            rows = {}
            ports[line.split()[1]] = rows
        elif line.startswith("("):
            match = ROW.match(line)
            if not match or rows is None:
                raise ReportError(f"{source}:{number}: unreadable arrival '{line}'")
            clock, edge, rise_early, rise_late = match.group(1, 2, 3, 4)
            if edge == "^" and _time(rise_early) is not None and _time(rise_late) is not None:
                rows[clock] = (float(rise_early), float(rise_late))
        elif line.strip():
            raise ReportError(f"{source}:{number}: unexpected line '{line}'")
    if not sinks:
        raise ReportError(f"{source}: no clock sinks")
    return sinks, ports


def owner(pin, parts):
    for part in parts:
        if pin.startswith(part + "/"):
            return part
    return "spine"


def stats(values):
    return min(values), max(values), sum(values) / len(values)


def sink_times(sinks, clock, source):
    """Late and early arrival of each sink on the clock; sinks the clock does not reach rising are an error."""
    times = {}
    unresolved = []
    for pin, (kind, rows) in sinks.items():
        if clock in rows:
            times[pin] = (kind, rows[clock])
        else:
            unresolved.append(pin)
    if unresolved:
        raise ReportError(f"{source}: {len(unresolved)} sinks have no rising arrival of {clock}, such as {unresolved[0]}")
    return times


def port_time(ports, port, clock, source):
    rows = ports.get(port)
    if rows is None:
        raise ReportError(f"{source}: no arrival at port {port}")
    # The port is the source of the exported clock, so its arrival is reported under that clock's name.
    for name in (port, clock):
        if name in rows:
            return rows[name]
    raise ReportError(f"{source}: port {port} has no rising arrival")


def insertion(folder, clock, port, parts, limit, skew_limit, exported_limit):
    name = os.path.basename(folder.rstrip("/"))
    source = f"{name}/arrivals.rpt"
    scale = parse_slack(read(os.path.join(folder, "slack.rpt")), f"{name}/slack.rpt")["scale"]
    sinks, ports = parse_arrivals(read(os.path.join(folder, "arrivals.rpt")), source)
    times = sink_times(sinks, clock, source)
    lines = [f"{name}: late arrival of {clock} from its source, in ps",
             f"  {'group':10s} {'registers':>9s} {'SRAMs':>6s} {'min':>8s} {'max':>8s} {'mean':>8s} {'spread':>8s}"]
    failures = []
    groups = {}
    for pin, (kind, (early, late)) in times.items():
        groups.setdefault(owner(pin, parts), []).append((kind, late * scale, pin))
    for part in parts:
        if part not in groups:
            failures.append(f"{name}: no clock sink in {part}")
    for group in ["spine"] + parts + ["all"]:
        members = [member for members in groups.values() for member in members] if group == "all" else groups.get(group, [])
        if not members:
            continue
        values = [late for kind, late, pin in members]
        low, high, mean = stats(values)
        registers = sum(1 for kind, late, pin in members if kind == "register")
        lines.append(f"  {group:10s} {registers:9d} {len(members) - registers:6d} {low:8.1f} {high:8.1f} {mean:8.1f} {high - low:8.1f}")
        pins = [pin for pin in ports if pin.startswith(group + "/")]
        if pins and clock in ports[pins[0]]:
            arrival = ports[pins[0]][clock][1] * scale
            lines.append(f"  {'':10s} {pins[0]} at {arrival:.1f}, leaves {low - arrival:.1f} to {high - arrival:.1f} behind it")
        if group == "all":
            latest = max(members, key=lambda member: member[1])
            earliest = min(members, key=lambda member: member[1])
            lines.append(f"  latest {latest[2]} at {latest[1]:.1f} ps, earliest {earliest[2]} at {earliest[1]:.1f} ps")
            if high > limit:
                failures.append(f"{name}: insertion delay {high:.1f} ps at {latest[2]}, over {limit:g} ps")
            if high - low > skew_limit:
                failures.append(f"{name}: skew {high - low:.1f} ps between {earliest[2]} and {latest[2]}, over {skew_limit:g} ps")

    early, late = port_time(ports, port, clock, source)
    lines.append(f"  exported clock at {port}: {late * scale:.1f} ps late, {early * scale:.1f} ps early")
    if late * scale > exported_limit:
        failures.append(f"{name}: exported clock reaches {port} at {late * scale:.1f} ps, over {exported_limit:g} ps")
    return lines, failures


def axi_edges(folder, clock, port, bridge_clock, bridge_tree):
    """AXI port registers' clock arrivals against the bridge's edge, and the AXI paths' worst slack.

    The bridge's edge is the arrival of the bridge's clock at the exported clock's port, as the constraints of
    the session model it. Where bridge_tree is given, that model must put the edge so far behind the port.
    """
    name = os.path.basename(folder.rstrip("/"))
    source = f"{name}/arrivals.rpt"
    scale = parse_slack(read(os.path.join(folder, "slack.rpt")), f"{name}/slack.rpt")["scale"]
    sinks, ports = parse_arrivals(read(os.path.join(folder, "arrivals.rpt")), source)
    times = sink_times(sinks, clock, source)
    by_instance = {pin.rsplit("/", 1)[0]: arrival for pin, (kind, arrival) in times.items()}
    exported = port_time(ports, port, clock, source)
    if bridge_clock not in ports.get(port, {}):
        raise ReportError(f"{source}: port {port} has no arrival of {bridge_clock}")
    bridge = ports[port][bridge_clock]
    delay = (bridge[1] - exported[1]) * scale

    lines = [f"{name}: AXI port registers against the bridge's edge ({port} + {delay:.1f} ps), in ps"]
    failures = []
    if bridge_tree is not None and abs(delay - bridge_tree) > 0.5:
        failures.append(f"{name}: {bridge_clock} lies {delay:.1f} ps behind {port}, not {bridge_tree:g} ps")
    registers = set()
    for side, point in (("in", "end"), ("out", "start")):
        for check in ("setup", "hold"):
            file = f"axi_{side}_{check}.rpt"
            paths = parse_paths(read(os.path.join(folder, file)), f"{name}/{file}")
            if not paths:
                raise ReportError(f"{name}/{file}: no path")
            registers.update(path[point] for path in paths if path[point] in by_instance)
            worst = min(paths, key=lambda path: path["slack"])
            lines.append(f"  {side:3s} {check:5s} worst slack {worst['slack'] * scale:8.1f}  {worst['start']} -> {worst['end']}")
            if worst["slack"] < 0:
                failing = sum(1 for path in paths if path["slack"] < 0)
                failures.append(f"{name}: {failing} AXI {side}put paths fail {check}, worst {worst['slack'] * scale:.1f} ps "
                                f"from {worst['start']} to {worst['end']}")
    if not registers:
        raise ReportError(f"{name}: the AXI reports name no register")
    early = [by_instance[register][0] * scale for register in registers]
    late = [by_instance[register][1] * scale for register in registers]
    edge_early = bridge[0] * scale
    edge_late = bridge[1] * scale
    low, high, mean = stats(late)
    lines.append(f"  {len(registers)} registers, late arrival {low:.1f} to {high:.1f} (mean {mean:.1f}), "
                 f"early {min(early):.1f} to {max(early):.1f}")
    lines.append(f"  bridge edge {edge_late:.1f} late, {edge_early:.1f} early; "
                 f"late edge after the registers by {edge_late - high:.1f} to {edge_late - low:.1f}")
    return lines, failures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sessions", required=True, help="folder with one folder MODE-CORNER per session")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--slow", required=True, help="corner at which insertion and skew are judged")
    parser.add_argument("--corners", nargs="+", required=True, help="corners at which the AXI edges are reported")
    parser.add_argument("--parts", nargs="+", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--exported-port", required=True)
    parser.add_argument("--bridge-mode", required=True)
    parser.add_argument("--bridge-clock", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--exported-ps", type=float, required=True)
    parser.add_argument("--bridge-tree-ps", type=float, required=True, help="the bridge's tree at the slow corner")
    parser.add_argument("--report")
    args = parser.parse_args(argv)

    lines = []
    failures = []
    for mode in args.modes:
        folder = os.path.join(args.sessions, f"{mode}-{args.slow}")
        try:
            found, failed = insertion(folder, args.clock, args.exported_port, args.parts,
                                      args.limit_ps, args.skew_ps, args.exported_ps)
        except ReportError as error:
            found, failed = [], [str(error)]
        lines += found
        failures += failed
    for corner in args.corners:
        folder = os.path.join(args.sessions, f"{args.bridge_mode}-{corner}")
        try:
            found, failed = axi_edges(folder, args.clock, args.exported_port, args.bridge_clock,
                                      args.bridge_tree_ps if corner == args.slow else None)
        except ReportError as error:
            found, failed = [], [str(error)]
        lines += found
        failures += failed

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("insertion: " + ("FAIL" if failures else "PASS"))
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
