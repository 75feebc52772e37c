#!/usr/bin/env python3
"""Budget tables of the partition and the top for the hand-off, as plain text and as a reStructuredText fragment."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import sys
import textwrap
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_flat_timing  # noqa: E402


class BudgetError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise BudgetError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def number(value):
    text = f"{value:.1f}"
    return text[:-2] if text.endswith(".0") else text


# Tables
class Table:
    def __init__(self, title, header, wrap=None, literals=()):
        self.title = title
        self.header = header
        self.wrap = wrap or {}
        self.literals = set(literals)
        self.rows = []
        self.intro = []
        self.notes = []

    def add(self, *cells):
        if len(cells) != len(self.header):
            raise BudgetError(f"{self.title}: a row of {len(cells)} cells under {len(self.header)} columns")
        self.rows.append([str(cell) for cell in cells])

    def text(self):
        cells = [[textwrap.wrap(cell, self.wrap[index]) if index in self.wrap else [cell]
                  for index, cell in enumerate(row)] for row in [self.header] + self.rows]
        widths = [max(len(line) for row in cells for line in row[index]) for index in range(len(self.header))]
        lines = [self.title, "=" * len(self.title)]
        for paragraph in self.intro:
            lines += textwrap.wrap(paragraph, 110) + [""]
        for number, row in enumerate(cells):
            for depth in range(max(len(cell) for cell in row)):
                parts = [cell[depth] if depth < len(cell) else "" for cell in row]
                lines.append("  ".join(part.ljust(width) for part, width in zip(parts, widths)).rstrip())
            if number == 0:
                lines.append("  ".join("-" * width for width in widths))
        for note in self.notes:
            lines.append("")
            lines += textwrap.wrap(note, 110)
        return "\n".join(lines)

    def rst(self):
        lines = []
        for paragraph in self.intro:
            lines += textwrap.wrap(rst_text(paragraph), 110, break_long_words=False, break_on_hyphens=False) + [""]
        lines += [f".. list-table:: {rst_text(self.title)}", "   :header-rows: 1", ""]
        for row in [self.header] + self.rows:
            for index, cell in enumerate(row):
                lines.append(f"   {'* -' if index == 0 else '  -'} {rst_text(cell, self.literals)}")
        for note in self.notes:
            lines.append("")
            lines += textwrap.wrap(rst_text(note), 110, break_long_words=False, break_on_hyphens=False)
        return "\n".join(lines)


def rst_text(text, literals=()):
    """Names and paths as literals, and the rest escaped where reStructuredText would read markup."""
    if text in ("", "-"):
        return "\\-"
    words = []
    for token in re.split(r"(\s+|[,;()])", text):
        core = token.rstrip(".:")
        if "_" in core or "[" in core or "/" in core or core in literals:
            words.append(f"``{core}``{token[len(core):]}")
        else:
            words.append(token.replace("*", "\\*").replace("|", "\\|"))
    return "".join(words)


# Constraints as written by the hand-off
PORTS = re.compile(r"\[get_ports \{([^}]*)\}\]")
CLOCKS = re.compile(r"\[get_clocks \{([^}]*)\}\]")
IGNORED = {"current_design", "set_driving_cell", "set_load", "set_timing_derate", "set_clock_uncertainty",
           "set_propagated_clock"}


def statements(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def segment(statement, option):
    found = re.search(rf" {option} (.*?)(?= -(?:from|to|through) |$)", statement)
    return PORTS.findall(found.group(1)) if found else []


def parse_sdc(path):
    """Clocks, port delays, cut ports, bounded ports and held ports of one written SDC."""
    sdc = {"clocks": {}, "delays": [], "cut": set(), "bounded": {}, "held": {}, "multicycles": []}
    for statement in statements(read(path)):
        command = statement.split()[0]
        if command in IGNORED:
            continue
        if command in ("set_input_delay", "set_output_delay"):
            value = float(statement.split()[1])
            clock = CLOCKS.search(statement)
            ports = PORTS.findall(statement)
            reference = re.search(r"-reference_pin \[get_pins \{([^}]*)\}\]", statement)
            if not clock or not ports:
                raise BudgetError(f"{path}: cannot read '{statement[:120]}'")
            sides = [side for side in ("min", "max") if f" -{side} " in f" {statement} "] or ["min", "max"]
            for port in ports[-1].split():
                for side in sides:
                    sdc["delays"].append({"port": port, "kind": "input" if command == "set_input_delay" else "output",
                                          "clock": clock.group(1), "side": side, "value": value,
                                          "reference": reference.group(1) if reference else None})
        elif command in ("create_clock", "create_generated_clock"):
            name = re.search(r"-name (\S+)", statement).group(1)
            period = re.search(r"-period (\S+)", statement)
            shift = re.search(r"-edge_shift \{(\S+)", statement)
            sdc["clocks"][name] = {"period": float(period.group(1)) if period else None,
                                   "shift": float(shift.group(1)) if shift else None,
                                   "ports": [port for group in PORTS.findall(statement) for port in group.split()],
                                   "generated": command == "create_generated_clock"}
        elif command == "set_false_path":
            if " -hold" in statement or " -setup" in statement:
                if PORTS.search(statement):
                    raise BudgetError(f"{path}: a one-sided false path on ports, '{statement[:120]}'")
                continue
            ends = segment(statement, "-from") + segment(statement, "-to")
            if segment(statement, "-from") and segment(statement, "-to"):
                raise BudgetError(f"{path}: a false path between ports, '{statement[:120]}'")
            sdc["cut"].update(port for group in ends for port in group.split())
        elif command == "set_max_delay":
            ends = segment(statement, "-from") + segment(statement, "-to")
            for port in (port for group in ends for port in group.split()):
                sdc["bounded"][port] = float(statement.split()[-1])
        elif command == "set_case_analysis":
            value = statement.split()[1]
            for group in PORTS.findall(statement):
                for port in group.split():
                    sdc["held"][port] = value
        elif command == "set_multicycle_path":
            clocks = CLOCKS.findall(statement)
            side = "setup" if " -setup" in statement else "hold" if " -hold" in statement else "setup and hold"
            sdc["multicycles"].append(f"{side} {statement.split()[-1]} from {' to '.join(clocks)}")
        else:
            raise BudgetError(f"{path}: no reading for {command}")
    return sdc


def read_sdcs(paths, level):
    """{(mode, corner): parsed SDC} from files named LEVEL_MODE_CORNER.sdc."""
    found = {}
    for path in paths:
        name = re.match(rf"^{level}_([a-z]+)_([a-z]+)\.sdc$", os.path.basename(path))
        if not name:
            raise BudgetError(f"{path}: not named {level}_MODE_CORNER.sdc")
        found[(name.group(1), name.group(2))] = parse_sdc(path)
    return found


# Any other statement inside a pin stops the reading, so that no pin drops out of the tables unseen.
PIN_KEYWORDS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END"}


def lef_abstract(path):
    """Size of the LEF's macro and its signal pins, each with its direction and its rectangles."""
    macro = None
    size = None
    pins = []
    pin = None
    layer = None
    in_obstruction = False
    closed = False
    for line_number, line in enumerate(read(path).splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{line_number}"
        if in_obstruction:
            in_obstruction = words != ["END"]
        elif pin is not None:
            if words[0] not in PIN_KEYWORDS:
                raise BudgetError(f"{where}: pin {pin['name']}: cannot read '{line.strip()}'")
            if words == ["END", pin["name"]]:
                if pin["use"] not in ("POWER", "GROUND"):
                    if not pin["direction"] or not pin["shapes"]:
                        raise BudgetError(f"{where}: pin {pin['name']} has no direction or no shape")
                    pins.append(pin)
                pin, layer = None, None
            elif words[0] in ("DIRECTION", "USE") and len(words) == 2:
                pin[words[0].lower()] = words[1]
            elif words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT":
                try:
                    x1, y1, x2, y2 = (float(word) for word in words[1:])
                except ValueError:
                    raise BudgetError(f"{where}: pin {pin['name']}: cannot read '{line.strip()}'") from None
                if layer is None:
                    raise BudgetError(f"{where}: pin {pin['name']} has a rectangle before any layer")
                pin["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == "END" and len(words) > 1:
                raise BudgetError(f"{where}: pin {pin['name']} ends as {words[1]}")
        elif words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
        elif words[0] in ("ORIGIN", "SIZE"):
            try:
                first, second = float(words[1]), float(words[-1])
            except (IndexError, ValueError):
                raise BudgetError(f"{where}: cannot read '{line.strip()}'") from None
            if words[0] == "ORIGIN" and (first or second):
                raise BudgetError(f"{where}: the macro's origin is not at 0 0")
            if words[0] == "SIZE":
                size = (first, second)
        elif words[0] == "PIN" and len(words) == 2:
            if any(known["name"] == words[1] for known in pins):
                raise BudgetError(f"{where}: pin {words[1]} is given twice")
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif words[0] == "OBS":
            in_obstruction = True
        elif macro and words == ["END", macro]:
            closed = True
    if pin is not None:
        raise BudgetError(f"{path}: pin {pin['name']} is cut off before its END")
    if in_obstruction or not closed:
        raise BudgetError(f"{path}: the macro is cut off before its END")
    if size is None or not pins:
        raise BudgetError(f"{path}: no SIZE or no signal pins")
    return size, pins


def lef_pins(path):
    """(name, direction) of every signal pin of the LEF's macro, in its order."""
    return [(pin["name"], pin["direction"].lower()) for pin in lef_abstract(path)[1]]


def buses(ports):
    """Ports written as buses: a[7:0], b, c[3] and c[5]."""
    groups = {}
    for port in ports:
        match = re.match(r"^(.*)\[(\d+)\]$", port)
        base, index = (match.group(1), int(match.group(2))) if match else (port, None)
        groups.setdefault(base, []).append(index)
    words = []
    for base, indices in groups.items():
        if indices == [None]:
            words.append(base)
            continue
        indices = sorted(indices)
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        words += [f"{base}[{high}:{low}]" if high != low else f"{base}[{low}]" for low, high in runs]
    return ", ".join(words)


def glob(pattern):
    return re.compile("^" + re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") + "$")


def port_entries(sdcs, pins, interface_of):
    """Rows of port budgets: ports that share an interface, a direction, a clock, values and modes."""
    modes = sorted({mode for mode, corner in sdcs})
    corners = sorted({corner for mode, corner in sdcs})
    entries = {}
    references = {}
    for port, direction in pins:
        per_mode = {}
        for mode in modes:
            states = set()
            for corner in corners:
                sdc = sdcs.get((mode, corner))
                if sdc is None:
                    raise BudgetError(f"no SDC for mode {mode} at the {corner} corner")
                delays = {}
                for delay in sdc["delays"]:
                    if delay["port"] == port:
                        delays.setdefault(delay["clock"], {})[delay["side"]] = delay["value"]
                        if delay["reference"]:
                            references.setdefault(delay["clock"], {})[(mode, corner)] = delay["reference"]
                clocks = tuple(name for name, clock in sorted(sdc["clocks"].items()) if port in clock["ports"])
                states.add((tuple(sorted((clock, values.get("max"), values.get("min"))
                                         for clock, values in delays.items())),
                            port in sdc["cut"], sdc["bounded"].get(port), sdc["held"].get(port), clocks))
            if len(states) > 1:
                raise BudgetError(f"{port}: the constraints of mode {mode} differ between corners")
            per_mode[mode] = states.pop()

        interface = interface_of(port)
        keys = []
        timed_clocks = sorted({clock for state in per_mode.values() for clock, high, low in state[0]})
        for clock in timed_clocks:
            by_value = {}
            for mode, state in per_mode.items():
                for name, high, low in state[0]:
                    if name == clock:
                        by_value.setdefault((high, low), []).append(("cut in " if state[1] else "") + mode)
            for (high, low), uses in by_value.items():
                timed = [use for use in uses if not use.startswith("cut")]
                cut = [use[len("cut in "):] for use in uses if use.startswith("cut")]
                words = ", ".join(timed)
                if cut:
                    words += ("; " if words else "") + "cut in " + " and ".join(cut)
                keys.append((interface, direction, clock, number(high) if high is not None else "-",
                             number(low) if low is not None else "-", words))
        if not timed_clocks:
            notes = []
            for mode, state in per_mode.items():
                delays, cut, bounded, held, clocks = state
                if clocks:
                    for clock in clocks:
                        info = sdcs[(mode, corners[0])]["clocks"][clock]
                        kind = "generated clock" if info["generated"] else "clock"
                        period = f", {number(info['period'])} ps" if info["period"] else ""
                        notes.append(f"{kind} {clock}{period} ({mode})")
                if bounded is not None:
                    notes.append(f"max delay {number(bounded)} ps, clock latency ignored ({mode})")
                if held is not None:
                    notes.append(f"held at {held} ({mode})")
                if cut:
                    notes.append(f"cut ({mode})")
            keys.append((interface, direction, "-", "-", "-", "; ".join(merge_modes(notes)) or "no constraint"))
        for key in keys:
            entries.setdefault(key, []).append(port)
    return entries, references


def merge_modes(notes):
    """'x (func)' and 'x (shift)' become 'x (func, shift)'."""
    merged = {}
    for note in notes:
        text, mode = re.match(r"^(.*) \((\w+)\)$", note).groups()
        merged.setdefault(text, []).append(mode)
    return [f"{text} ({', '.join(modes)})" for text, modes in merged.items()]


CORNERS = ["slow", "typical", "fast"]
NUMBERS = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]


def reference_note(references, clocks):
    words = []
    for clock in clocks:
        pins = references.get(clock)
        if not pins:
            continue
        by_corner = {}
        for (mode, corner), pin in sorted(pins.items(), key=lambda item: CORNERS.index(item[0][1])):
            by_corner.setdefault(corner, set()).add(pin)
        parts = [f"{corner} {', '.join(sorted(pin_set))}" for corner, pin_set in by_corner.items()]
        words.append(f"{clock}: {'; '.join(parts)}")
    if not words:
        return None
    return ("Each budget refers to the clock pin of the register nearest its clock's mean arrival at the corner, "
            "as the constraints choose it. " + ". ".join(words) + ".")


# Partition constraints, read for their interface headings and the derivation in their comments
DERIVATION = re.compile(r"^#\s+(input|output)\s+(max|min)\s+(.+?)\s*=\s*(-?\d+), so (-?\d+)(.*)$")


def read_interfaces(path):
    """Port patterns of each heading, the derivation lines and the paragraph above them."""
    headings = []
    derivations = {}
    basis = []
    variables = {}
    heading = None
    in_basis = False
    previous_blank = True
    for line in read(path).splitlines():
        stripped = line.strip()
        if not stripped:
            previous_blank = True
            in_basis = False
            continue
        if stripped.startswith("#"):
            derivation = DERIVATION.match(stripped)
            if derivation:
                kind, side, formula, value, budget, rest = derivation.groups()
                derivations[(kind, side)] = {"formula": re.sub(r"\s+", " ", formula), "value": int(value),
                                             "budget": int(budget), "note": rest.strip()}
                in_basis = False
            elif previous_blank:
                heading = stripped.lstrip("# ")
                headings.append((heading, []))
                in_basis = heading == "Port budgets"
            elif in_basis:
                basis.append(stripped.lstrip("# "))
            previous_blank = False
            continue
        previous_blank = False
        assignment = re.match(r"^set (\w+) \[get_ports \{([^}]*)\}\]$", stripped)
        if assignment:
            variables[assignment.group(1)] = assignment.group(2).split()
            continue
        if re.match(r"^set_(input|output)_delay ", stripped) and heading:
            patterns = []
            for group in re.findall(r"\[get_ports \{([^}]*)\}\]", stripped):
                patterns += group.split()
            patterns += re.findall(r"\[get_ports ([^\s{\]]+)\]", stripped)
            for name in re.findall(r"\$(\w+)\s*$", stripped):
                if name not in variables:
                    raise BudgetError(f"{path}: ${name} is used before it is set")
                patterns += variables[name]
            if not patterns:
                raise BudgetError(f"{path}: no ports in '{stripped}'")
            headings[-1][1].extend(patterns)
    headings = [(name, [glob(pattern) for pattern in patterns]) for name, patterns in headings if patterns]
    if not headings or len(derivations) != 4 or not basis:
        raise BudgetError(f"{path}: expected interface headings, four derivation lines and the paragraph above them")
    return headings, derivations, " ".join(basis)


# Flat timing sessions
def session_inputs(folder):
    """Placements and inputs that a flat session read, from its inputs.rpt."""
    text = read(os.path.join(folder, "inputs.rpt"))
    placements = {}
    for name, x, y, orientation, native in re.findall(
            r"^placement (\S+) at (\S+) (\S+) um, (\S+) \(DEF (\S+)\)", text, re.M):
        placements[name] = (float(x), float(y), orientation, native)
    read_files = re.findall(r"^(?:netlist|parasitics) \S+ (\S+)", text, re.M)
    return placements, read_files, text


def check_fresh(folder, files):
    """A session must be newer than every file that it read."""
    report = os.path.join(folder, "summary.rpt")
    if not os.path.isfile(report):
        raise BudgetError(f"{report} is missing (make checks writes it)")
    for name in files:
        if not os.path.isfile(name):
            raise BudgetError(f"{folder} read {name}, which no longer exists")
        if os.path.getmtime(name) > os.path.getmtime(report):
            raise BudgetError(f"{name} is newer than {report}: run make checks again")


def boundary_table(args):
    table = Table("Partition boundary slack in the four placements (ps)",
                  ["Instance", "Location (um)", "Orientation", "In, setup", "In, hold", "Out, setup", "Out, hold"])
    placements = None
    worst = {}
    for mode in args.modes:
        for corner in args.corners:
            session = f"{mode}-{corner}"
            folder = os.path.join(args.sessions, session)
            found, files, text = session_inputs(folder)
            check_fresh(folder, files)
            if placements is None:
                placements = found
            elif found != placements:
                raise BudgetError(f"{folder}: the partitions are placed otherwise than in the other sessions")
            for part in args.parts:
                if part not in found:
                    raise BudgetError(f"{folder}/inputs.rpt: no placement of {part}")
                for side in ("in", "out"):
                    for check in ("setup", "hold"):
                        name = f"boundary_{part}_{side}_{check}.rpt"
                        paths = check_flat_timing.parse_paths(read(os.path.join(folder, name)), f"{session}/{name}")
                        if not paths:
                            raise BudgetError(f"{session}/{name}: no path across the edge was timed")
                        slack = min(path["slack"] for path in paths)
                        key = (part, side, check)
                        if key not in worst or slack < worst[key][0]:
                            worst[key] = (slack, session)
    failing = []
    for part in args.parts:
        x, y, orientation, native = placements[part]
        cells = []
        for side in ("in", "out"):
            for check in ("setup", "hold"):
                slack, session = worst[(part, side, check)]
                cells.append(f"{slack:.1f} ({session})")
                if slack < 0:
                    failing.append(f"{part} {side} {check}")
        table.add(part, f"{x:.3f}, {y:.3f}", f"{orientation} (DEF {native})", *cells)
    count = NUMBERS[len(args.parts)] if len(args.parts) < len(NUMBERS) else str(len(args.parts))
    verdict = (f"The budgets hold in all {count} placements" if not failing
               else f"The budgets fail at {', '.join(failing)}")
    table.notes.append(
        f"{verdict}: each figure is the worst slack of the paths across the partition's edge, into it and out of it, "
        f"over the flat timing sessions {', '.join(f'{m}-{c}' for m in args.modes for c in args.corners)} "
        f"(build/checks/flat/SESSION/boundary_INSTANCE_SIDE_CHECK.rpt, written by make checks) on the layout of "
        f"run {args.run}. Both levels are timed cell by cell there with their extracted parasitics, and the session "
        f"with the worst figure is named beside it. The location is the lower left corner of the instance in the "
        f"top's DEF.")
    return table


# Partition
def partition_tables(args):
    sdcs = read_sdcs(args.part_sdc, args.part)
    headings, derivations, basis = read_interfaces(args.part_constraints)

    def interface_of(port):
        for name, patterns in headings:
            if any(pattern.match(port) for pattern in patterns):
                return name
        return "Clock and test"

    entries, references = port_entries(sdcs, lef_pins(args.part_lef), interface_of)
    order = [name for name, patterns in headings] + ["Clock and test"]
    ports = Table(f"{args.part} port budgets (ps)", ["Interface", "Ports", "Direction", "Clock", "Max", "Min", "Modes"],
                  {1: 50, 6: 40})
    for key in sorted(entries, key=lambda key: (order.index(key[0]), key[1], key[2])):
        interface, direction, clock, high, low, modes = key
        if clock != "-":
            for side, value in (("max", high), ("min", low)):
                known = derivations.get((direction, side))
                if not known or number(known["budget"]) != value:
                    raise BudgetError(f"{interface} {direction} {side}: the constraints give {value} ps, and the "
                                      f"derivation in {args.part_constraints} does not lead there")
        ports.add(interface, buses(entries[key]), direction, clock, high, low, modes)
    note = reference_note(references, sorted(references))
    ports.notes.append(
        f"Read from the hand-off's SDC files {', '.join(os.path.basename(path) for path in args.part_sdc)}, which "
        f"agree at every corner. A budget is the delay outside the partition, from the spine's register to the pin "
        f"for an input and from the pin to the spine's register for an output. These are the plan's budgets, "
        f"derived below, and not requirements.")
    if note:
        ports.notes.append(note)

    derivation = Table(f"Derivation of the {args.part} port budgets (ps)",
                       ["Budget", "Derivation", "Result", "Budget set", "Note"])
    for (kind, side), known in sorted(derivations.items()):
        derivation.add(f"{kind} {side}", known["formula"], known["value"], known["budget"], known["note"] or "-")
    derivation.intro.append(f"From the comments of {args.part_constraints}: {basis}")
    return [ports, derivation, boundary_table(args)]


# Top
TOP_INTERFACES = (("rd_axi_", "AXI read master"), ("wr_axi_", "AXI write master"), ("ahb_", "AHB-Lite slave"),
                  ("hresetn", "AHB-Lite slave"), ("irq", "AHB-Lite slave"), ("scan_", "Scan"))


def top_interface(port):
    for prefix, name in TOP_INTERFACES:
        if port.startswith(prefix):
            return name
    return "Clocks, resets and test"


def top_port_table(args, sdcs):
    entries, references = port_entries(sdcs, lef_pins(args.top_lef), top_interface)
    order = [name for prefix, name in TOP_INTERFACES] + ["Clocks, resets and test"]
    requirements = config(args.top_config).get("timing", {}).get("port", [])
    table = Table(f"{args.top} port budgets (ps)",
                  ["Interface", "Ports", "Direction", "Clock", "Max", "Min", "Modes", "Requirement"], {1: 50, 6: 40})
    for key in sorted(entries, key=lambda key: (order.index(key[0]), key[1], key[2] == "bridge_clk", key[2])):
        interface, direction, clock, high, low, modes = key
        table.add(interface, buses(entries[key]), direction, clock, high, low, modes,
                  requirement(requirements, entries[key], direction))
    table.notes.append(
        f"Read from the hand-off's SDC files {', '.join(os.path.basename(path) for path in args.top_sdc)}, which "
        f"agree at every corner but for the bridge clock below. The requirement column gives the port limits of "
        f"the specification as the sign-off configuration holds them ({args.top_config} and the files it includes, "
        f"[[timing.port]], in ns there), where it states one; every other figure is the constraints' own.")
    note = reference_note(references, sorted(references))
    if note:
        table.notes.append(note)
    return table


def requirement(entries, ports, direction):
    key = "input_ns" if direction == "input" else "output_ns"
    found = set()
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if key not in entry or not any(glob(name).match(port) for name in names for port in ports):
            continue
        low, high = entry[key]
        modes = ", ".join(entry.get("modes", ["func", "shift"]))
        found.add(f"{number(high * 1000)} / {number(low * 1000)} ({modes})")
    return "; ".join(sorted(found)) or "-"


def config(path):
    """A sign-off configuration with the files that it includes merged under it."""
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    include = data.pop("include", None)
    if not include:
        return data
    base = config(include)
    for key, value in data.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict):
            merged = dict(base[key])
            for inner, item in value.items():
                if isinstance(item, list) and isinstance(merged.get(inner), list):
                    merged[inner] = merged[inner] + item
                else:
                    merged[inner] = item
            base[key] = merged
        else:
            base[key] = value
    return base


def bridge_table(args, sdcs):
    table = Table("Bridge clock model", ["Corner", "Bridge tree (ps)", "Source", "Multicycle"])
    for corner in ("slow", "typical", "fast"):
        sdc = sdcs.get(("func", corner))
        if not sdc or "bridge_clk" not in sdc["clocks"]:
            raise BudgetError(f"{args.top}_func_{corner}.sdc: no bridge_clk")
        shift = sdc["clocks"]["bridge_clk"]["shift"]
        source = "requirement" if corner == "slow" else "plan, scaled as our own tree"
        table.add(corner, number(shift), source, "; ".join(sdc["multicycles"]) or "-")
    table.notes.append(
        "bridge_clk is a copy of core_clk_out shifted by the bridge's tree, as the functional SDC of each corner "
        "writes it (create_generated_clock -edge_shift), and the AXI budgets above refer to it as well as to "
        "core_clk. The slow corner's 460 ps is the requirement, and the plan scales it at the other corners as our "
        "own tree scales (section Clocks, Exported clock and the bridge).")
    return table


def plan_table(plan, title):
    """Rows of the plan's list-table whose title begins with TITLE."""
    text = read(plan)
    start = text.find(f".. list-table:: {title}")
    if start < 0:
        raise BudgetError(f"{plan}: no table '{title}'")
    rows = []
    for line in text[start:].splitlines()[1:]:
        if line.startswith("   * - "):
            rows.append([line[len("   * - "):].strip()])
        elif line.startswith("     - ") and rows:
            rows[-1].append(line[len("     - "):].strip())
        elif line.strip() and not line.startswith("   "):
            break
    return rows[1:]


def insertion_table(args):
    shares = plan_table(args.plan, "Insertion delay budget")
    if [row[0].split()[0] for row in shares] != ["PLL", "Partition", "Margin", "Total"]:
        raise BudgetError(f"{args.plan}: the insertion delay budget is not PLL, partition, margin and total")
    budgets = [float(re.match(r"^(\d+) ps$", row[1]).group(1)) for row in shares]
    if budgets[3] != args.limit_ps or sum(budgets[:3]) != budgets[3]:
        raise BudgetError(f"{args.plan}: the insertion shares do not add up to the {number(args.limit_ps)} ps limit")

    text = read(args.insertion)
    block = re.search(rf"^{re.escape(args.insertion_session)}: late arrival of \S+ from its source, in ps\n(.*?)"
                      rf"^  exported clock at (\S+): ([\d.]+) ps late", text, re.M | re.S)
    if not block:
        raise BudgetError(f"{args.insertion}: no arrivals of the session {args.insertion_session}")
    body = block.group(1)
    pins = [float(value) for value in re.findall(r"^\s+\S+/clk at ([\d.]+), leaves", body, re.M)]
    leaves = [(float(low), float(high)) for low, high in re.findall(r"leaves ([\d.]+) to ([\d.]+) behind it", body)]
    every = re.search(r"^  all\s+\d+\s+\d+\s+([\d.]+)\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s*$", body, re.M)
    verdict = re.search(r"^insertion: (PASS|FAIL)$", text, re.M)
    if len(pins) != len(args.parts) or len(leaves) != len(args.parts) or not every or not verdict:
        raise BudgetError(f"{args.insertion}: cannot read the arrivals of {args.insertion_session}")
    earliest, latest, spread = (float(value) for value in every.groups())
    exported = float(block.group(3))
    source = f"{args.insertion} ({args.insertion_session})"

    table = Table("Clock insertion delay, skew and the exported clock (slow corner, derated, ps)",
                  ["Segment", "Plan budget", "Measured", "Read from"])
    table.add(shares[0][0].replace("``", ""), number(budgets[0]),
              f"{min(pins):.1f} to {max(pins):.1f}", source)
    table.add(shares[1][0].replace("``", ""), number(budgets[1]),
              f"{min(low for low, high in leaves):.1f} to {max(high for low, high in leaves):.1f}", source)
    table.add(shares[2][0], number(budgets[2]), f"{args.limit_ps - latest:.1f} left", source)
    table.add("Total, PLL output to the latest flop or SRAM clock pin", f"{number(args.limit_ps)} (requirement)",
              f"{latest:.1f}", source)
    table.add("Skew over every flop and SRAM clock pin", f"{number(args.skew_ps)} (requirement)",
              f"{spread:.1f} ({earliest:.1f} to {latest:.1f})", source)
    table.add(f"Exported clock, PLL output to {block.group(2)}", f"{number(args.exported_ps)} (requirement)",
              f"{exported:.1f}", source)
    table.notes.append(
        f"The shares are the plan's (section Clocks, Insertion delay and skew), and the total, the skew and the "
        f"exported clock's limit are requirements. The measured figures come from flat timing of both levels with "
        f"extracted parasitics on the layout of run {args.run}, and the insertion check gave {verdict.group(1)}.")
    return table


def drop_table(args):
    text = read(args.ir_split)
    rows = re.findall(r"^(partition|top|both)\s+(\S+)\s+([\d.]+)\s+([\d.]+|-)\s*$", text, re.M)
    verdict = re.search(r"^drop split: (PASS|FAIL)$", text, re.M)
    if not rows or not verdict:
        raise BudgetError(f"{args.ir_split}: no drop figures")
    table = Table("Static drop split (% of the supply)", ["Level", "Rail", "Limit", "Measured", "Read from"])
    for level, net, drop, limit in rows:
        report = args.part_signoff if level == "partition" else args.top_signoff
        source = (f"{args.ir_split}, the two levels' figures added" if level == "both"
                  else f"{args.ir_split}, from {report}")
        table.add(level, net, f"{limit} (requirement)" if limit != "-" else "-", drop, source)
    table.notes.append(
        f"The core rail's 3% is shared as 1% inside a partition and 2% at the top, and the PLL rail's 2% lies wholly "
        f"at the top (the plan, section Power). The measured drops are those of the sign-off runs of {args.run}, and "
        f"the split check gave {verdict.group(1)}.")
    return table


def components(def_file, references):
    """{reference: count} of the DEF's components whose reference is in REFERENCES."""
    counts = {name: 0 for name in references}
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*- \S+ (\S+) ", line)
                if match and match.group(1) in counts:
                    counts[match.group(1)] += 1
    return counts


def power_table(args, part_report, top_report):
    part_config = config(args.part_config)
    top_config = config(args.top_config)
    table = Table("Macro power assumed by sign-off (mW)", ["Level", "Macro", "Count", "Each", "Total", "Source"])
    part_macros = part_config.get("power", {}).get("macro_mw", {})
    top_macros = top_config.get("power", {}).get("macro_mw", {})
    if not part_macros or not top_macros:
        raise BudgetError("the sign-off configurations give no [power.macro_mw]")
    counts = components(args.part_def, part_macros)
    for name, power in part_macros.items():
        table.add(args.part, name, counts[name], number(power), number(counts[name] * power),
                  f"{args.part_config} (its limits file), [power.macro_mw]")
    own = re.search(rf"each {args.part} counts with the ([\d.]+) mW of its own run",
                    " ".join(top_report["checks"].get("power", {}).get("notes", [])))
    if not own:
        raise BudgetError(f"{args.top_signoff}: no power of {args.part} in the power check's notes")
    counts = components(args.top_def, list(top_macros) + [args.part])
    table.add(args.top, args.part, counts[args.part], own.group(1), number(counts[args.part] * float(own.group(1))),
              f"the partition's own sign-off run, as {args.top_signoff} notes")
    for name, power in top_macros.items():
        table.add(args.top, name, counts[name], number(power), number(counts[name] * power),
                  f"{args.top_config} (its limits file), [power.macro_mw]")
    for level, report, path in ((args.part, part_report, args.part_signoff), (args.top, top_report, args.top_signoff)):
        figures = report["figures"]
        table.add(level, "all, measured", "-", "-",
                  f"{figures['power_mw']:.1f} (macros {figures['macro_power_mw']:.1f})", path)
    table.notes.append(
        "The SRAMs' figures are the plan's estimates (section Power) and the PLL's is the analog team's, since "
        "neither has a power view. Sign-off adds them to the Liberty power of the macros and to the cells' power "
        f"from the workload's activity at the typical corner. The measured rows are the power checks of run "
        f"{args.run}.")
    return table


def top_tables(args, part_report, top_report):
    sdcs = read_sdcs(args.top_sdc, args.top)
    return [top_port_table(args, sdcs), bridge_table(args, sdcs), insertion_table(args), drop_table(args),
            power_table(args, part_report, top_report)]


# Pins of the top's abstract
PIN_GROUPS = (("AXI read master", ("rd_axi_*",)), ("AXI write master", ("wr_axi_*",)),
              ("Clock and reset", ("ref_clk", "core_clk_out", "rst_n", "bridge_rst_n")),
              ("AHB-Lite and fabric", ("ahb_*", "hclk", "hresetn", "irq")), ("Test", ("scan_*", "test_mode")))
PORT_FAMILIES = re.compile(r"^((?:rd|wr)_axi_(?:ar|aw|r|w|b)|ahb_)")


def edge_stub(pin, size):
    """Side, layer, position along the edge and the stub's width and depth, from the pin's shape at the edge."""
    width, height = size
    stubs = []
    for layer, x1, y1, x2, y2 in pin["shapes"]:
        for side, touches, low, high, depth in (("south", abs(y1) < 1e-6, x1, x2, y2 - y1),
                                                ("north", abs(y2 - height) < 1e-6, x1, x2, y2 - y1),
                                                ("west", abs(x1) < 1e-6, y1, y2, x2 - x1),
                                                ("east", abs(x2 - width) < 1e-6, y1, y2, x2 - x1)):
            if touches:
                stubs.append((side, layer, low, high, depth))
    if len({(side, layer) for side, layer, low, high, depth in stubs}) != 1:
        raise BudgetError(f"pin {pin['name']}: {len(stubs)} shapes at the edge where one is expected")
    side, layer, low, high, depth = stubs[0]
    return {"name": pin["name"], "side": side, "layer": layer, "low": low, "high": high,
            "width": high - low, "depth": depth}


def pin_group(name):
    for group, patterns in PIN_GROUPS:
        if any(glob(pattern).match(name) for pattern in patterns):
            return group
    return "Other"


def port_words(stubs):
    """Ports of one row in edge order: a bus channel with its pin count, a bus, or a port with its layer."""
    families = {}
    for stub in stubs:
        family = PORT_FAMILIES.match(stub["name"])
        key = family.group(1) + "*" if family else re.sub(r"\[\d+\]$", "", stub["name"])
        families.setdefault(key, []).append(stub)
    words = []
    for key, members in families.items():
        if key.endswith("*"):
            words.append(f"{key} ({len(members)})")
        elif len(members) == 1 and members[0]["name"] == key:
            words.append(f"{key} ({members[0]['layer']})")
        else:
            words.append(buses(member["name"] for member in members))
    return ", ".join(words)


def layer_key(layer):
    found = re.match(r"^([A-Za-z]+)(\d+)$", layer)
    return (found.group(1), int(found.group(2))) if found else (layer, 0)


def pin_table(args):
    size, pins = lef_abstract(args.top_lef)
    sides = ("south", "east", "north", "west")
    try:
        stubs = [edge_stub(pin, size) for pin in pins]
    except BudgetError as error:
        raise BudgetError(f"{args.top_lef}: {error}") from None
    stubs.sort(key=lambda stub: (sides.index(stub["side"]), stub["low"]))

    rows = []
    for stub in stubs:
        group = pin_group(stub["name"])
        if not rows or rows[-1][0] != group or rows[-1][1][-1]["side"] != stub["side"]:
            rows.append((group, []))
        rows[-1][1].append(stub)
    used_sides = [side for side in sides if any(stub["side"] == side for stub in stubs)]
    order = ("west to east" if set(used_sides) <= {"south", "north"}
             else "south to north" if set(used_sides) <= {"east", "west"} else "along the edge")
    header = ["Group", f"Ports, {order}", "Pins", "Side", "Span (um)", "Layers"]
    table = Table(f"{args.top} signal pins by group", header, {1: 50}, [stub["name"] for stub in stubs])
    for group, members in rows:
        layers = sorted({stub["layer"] for stub in members}, key=layer_key)
        table.add(group, port_words(members), len(members), members[0]["side"],
                  f"{members[0]['low']:.3f} to {max(stub['high'] for stub in members):.3f}", ", ".join(layers))

    layers = sorted({stub["layer"] for stub in stubs}, key=layer_key)
    shapes = []
    for layer in layers:
        on_layer = [stub for stub in stubs if stub["layer"] == layer]
        widths = sorted({round(stub["width"] * 1000) for stub in on_layer})
        depths = sorted({round(stub["depth"] * 1000) for stub in on_layer})
        shapes.append(f"{' or '.join(map(str, widths))} nm wide and {' or '.join(map(str, depths))} nm deep on "
                      f"{layer} ({len(on_layer)} pins)")
    pitches = []
    for group, members in rows:
        for layer in layers:
            lows = [stub["low"] for stub in members if stub["layer"] == layer]
            pitches += [later - earlier for earlier, later in zip(lows, lows[1:])]
    gaps = [rows[index + 1][1][0]["low"] - max(stub["high"] for stub in rows[index][1])
            for index in range(len(rows) - 1) if rows[index][1][0]["side"] == rows[index + 1][1][0]["side"]]
    axes = [f"in {'x' if side in ('south', 'north') else 'y'} on the {side} edge" for side in used_sides]
    table.notes.append(
        f"Read from the hand-off's abstract ({args.top_lef}, {number(size[0])} x {number(size[1])} um) on the layout "
        f"of run {args.run}. It has {len(stubs)} signal pins, and each is a stub at the edge, "
        f"{', '.join(shapes[:-1]) + ' and ' if len(shapes) > 1 else ''}{shapes[-1]}. A span runs from the first stub's "
        f"west or south end to the last one's far end, {' and '.join(axes)}.")
    if pitches:
        spacing = (f"Within a group, pins on one layer are {min(pitches):.3f} to {max(pitches):.3f} um apart "
                   f"({sum(pitches) / len(pitches):.3f} on average)")
        spacing += (f", and neighbouring groups are {min(gaps):.3f} to {max(gaps):.3f} um apart." if gaps else ".")
        table.notes.append(spacing)
    return table


# Sign-off runs
def signoff_report(path, def_file):
    report = json.loads(read(path))
    digest = report.get("inputs", {}).get(def_file)
    if digest is None:
        raise BudgetError(f"{path}: the run did not read {def_file}")
    if digest != sha256(def_file):
        raise BudgetError(f"{def_file} has changed since the run of {path}")
    return report


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--part-sdc", nargs="+", required=True)
    parser.add_argument("--top-sdc", nargs="+", required=True)
    parser.add_argument("--part-lef", required=True)
    parser.add_argument("--top-lef", required=True)
    parser.add_argument("--part-constraints", required=True, help="the partition's SDC that holds its budgets")
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--part-config", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--part-signoff", required=True)
    parser.add_argument("--top-signoff", required=True)
    parser.add_argument("--sessions", required=True, help="folder of the flat timing sessions MODE-CORNER")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--parts", nargs="+", required=True)
    parser.add_argument("--insertion", required=True)
    parser.add_argument("--insertion-session", required=True)
    parser.add_argument("--ir-split", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--limit-ps", type=float, required=True)
    parser.add_argument("--skew-ps", type=float, required=True)
    parser.add_argument("--exported-ps", type=float, required=True)
    parser.add_argument("--run", required=True, help="the sign-off run whose layout the reports describe")
    parser.add_argument("--part-out")
    parser.add_argument("--top-out")
    parser.add_argument("--doc")
    args = parser.parse_args(argv)
    if not (args.part_out or args.top_out or args.doc):
        parser.error("nothing to write: give --part-out, --top-out or --doc")

    levels = []
    try:
        pins = pin_table(args) if args.doc else None
        part_report = signoff_report(args.part_signoff, args.part_def)
        if args.part_out or args.doc:
            levels.append((args.part, partition_tables(args), args.part_out))
        if args.top_out or args.doc:
            top_report = signoff_report(args.top_signoff, args.top_def)
            levels.append((args.top, top_tables(args, part_report, top_report), args.top_out))
    except (BudgetError, check_flat_timing.ReportError, KeyError, OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"handoff_budgets: {error}")

    for level, tables, out in levels:
        if not out:
            continue
        head = [f"{level} budgets, written by scripts/handoff_budgets.py on the layout of run {args.run}", "", ""]
        pathlib.Path(out).write_text("\n".join(head) + "\n\n\n".join(table.text() for table in tables) + "\n")
    if args.doc:
        sources = [args.sessions, args.insertion, args.ir_split, args.part_signoff, args.top_signoff]
        lines = textwrap.wrap(f".. Generated by scripts/handoff_budgets.py (make budgets-doc) from the hand-off's SDC "
                              f"files, {args.top_lef}, {', '.join(sources)}, on the layout of run {args.run}.", 110,
                              subsequent_indent="   ") + [""]

        # The integration notes include the pins and the budgets in two sections, cut at these comments.
        lines += [".. pin groups", "", pins.rst(), "", ".. budget tables", ""]
        for level, tables, out in levels:
            title = f"{'Partition' if level == args.part else 'Top'} (``{level}``)"
            lines += [title, "~" * len(title), ""]
            for table in tables:
                lines += [table.rst(), ""]
        pathlib.Path(args.doc).write_text("\n".join(lines).rstrip() + "\n")


if __name__ == "__main__":
    main()
