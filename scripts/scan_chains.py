#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist from each scan_out back to its scan_in."""

import argparse
import json
import re
import sys
from collections import Counter


class NetlistError(Exception):
    pass


# Netlist reader

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=])
  | (?P<bad>.)
""", re.S | re.X)

SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "supply0", "supply1")


def tokens(text, path):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "bad":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unparsed text {match.group()!r}")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            if SIMPLE_NAME.match(value):
                kind = "name"
        yield kind, value, match.start()


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}        # name -> (direction, msb, lsb) with msb None for a scalar
        self.nets = {}         # name -> (msb, lsb)
        self.instances = {}    # name -> (cell, {pin: [bits, msb first]})
        self.assigns = []      # (target bit, source bit)
        self.complete = False

    def bits_of(self, name):
        if name in self.ports:
            _, msb, lsb = self.ports[name]
        elif name in self.nets:
            msb, lsb = self.nets[name]
        else:
            msb = lsb = None
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text, path):
        self.path = path
        self.text = text
        self.stream = tokens(text, path)
        self.token = next(self.stream, None)

    def fail(self, message):
        if self.token is None:
            raise NetlistError(f"{self.path}: end of file: {message}")
        line = self.text.count("\n", 0, self.token[2]) + 1
        raise NetlistError(f"{self.path}:{line}: {message} at {self.token[1]!r}")

    def advance(self):
        token = self.token
        self.token = next(self.stream, None)
        return token

    def peek(self, value):
        return self.token is not None and self.token[1] == value and self.token[0] in ("punct", "name")

    def expect(self, value):
        if not self.peek(value):
            self.fail(f"expected {value!r}")
        return self.advance()

    def name(self):
        if self.token is None or self.token[0] not in ("name", "escaped"):
            self.fail("expected a name")
        kind, value, _ = self.advance()
        return value if kind == "name" else "\\" + value

    def integer(self):
        if self.token is None or self.token[0] != "number" or not self.token[1].isdigit():
            self.fail("expected an integer")
        return int(self.advance()[1])

    def range(self):
        if not self.peek("["):
            return None, None
        self.advance()
        msb = self.integer()
        self.expect(":")
        lsb = self.integer()
        self.expect("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.token is not None:
            if not self.peek("module"):
                self.fail("expected 'module'")
            module = self.module()
            if module.name in found:
                self.fail(f"module {module.name} defined twice")
            found[module.name] = module
        return found

    def module(self, ports_only=False):
        self.expect("module")
        module = Module(self.name())
        if self.peek("("):
            self.advance()
            while not self.peek(")"):
                module.port_order.append(self.name())
                if not self.peek(")"):
                    self.expect(",")
            self.advance()
        self.expect(";")
        while not self.peek("endmodule"):
            if self.token is None:
                self.fail("module without endmodule")
            keyword = self.token[1] if self.token[0] == "name" else None
            if ports_only and keyword not in DIRECTIONS and keyword not in NET_KINDS:
                break
            if keyword in DIRECTIONS:
                self.declaration(module, keyword)
            elif keyword in NET_KINDS:
                self.declaration(module, None)
            elif keyword == "assign":
                self.assign(module)
            elif keyword in ("reg", "always", "initial", "generate", "parameter", "localparam", "function",
                             "task", "specify", "primitive", "defparam", "integer", "real", "logic"):
                self.fail("behavioural statement in a netlist")
            else:
                self.instance(module)
        else:
            self.advance()
            module.complete = True
        for port in module.port_order:
            if port not in module.ports:
                raise NetlistError(f"{self.path}: module {module.name}: port {port} has no direction")
        return module

    def declaration(self, module, direction):
        self.advance()
        msb, lsb = self.range()
        while True:
            name = self.name()
            if direction:
                module.ports[name] = (direction, msb, lsb)
            else:
                module.nets[name] = (msb, lsb)
            if self.peek(";"):
                break
            self.expect(",")
        self.advance()

    def assign(self, module):
        self.advance()
        while True:
            target = self.expression(module)
            self.expect("=")
            source = self.expression(module)
            if len(target) != len(source):
                self.fail(f"assignment of {len(source)} bits to {len(target)}")
            module.assigns.extend(zip(target, source))
            if self.peek(";"):
                break
            self.expect(",")
        self.advance()

    def instance(self, module):
        cell = self.name()
        if self.peek("#"):
            self.fail("parameterized instance")
        name = self.name()
        if self.peek("["):
            self.fail("instance array")
        self.expect("(")
        pins = {}
        while not self.peek(")"):
            if not self.peek("."):
                self.fail("connection by position")
            self.advance()
            pin = self.name()
            self.expect("(")
            pins[pin] = [] if self.peek(")") else self.expression(module)
            self.expect(")")
            if not self.peek(")"):
                self.expect(",")
        self.advance()
        self.expect(";")
        if name in module.instances:
            self.fail(f"instance {name} declared twice")
        module.instances[name] = (cell, pins)

    def expression(self, module):
        if self.peek("{"):
            self.advance()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek("}"):
                    break
                self.expect(",")
            self.advance()
            return bits
        if self.token is not None and self.token[0] == "number":
            return constant(self.advance()[1], self)
        name = self.name()
        if self.peek("["):
            self.advance()
            msb = self.integer()
            lsb = msb
            if self.peek(":"):
                self.advance()
                lsb = self.integer()
            self.expect("]")
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return module.bits_of(name)


def constant(text, parser):
    if "'" not in text:
        parser.fail("unsized constant")
    size, value = text.split("'")
    value = value.lstrip("sS")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    bits_per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if bits_per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += (digit if digit != "?" else "z") * bits_per_digit
            else:
                bits += bin(int(digit, 16))[2:].zfill(bits_per_digit)
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"'{bit}" for bit in bits]


def read_ports(path, top):
    """One module with its ports alone, read without the rest of the file where that module comes first."""
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error.strerror}")
    parser = Parser(text, path)
    while parser.token is not None:
        module = parser.module(ports_only=True)
        if module.name == top:
            return module
        if module.complete:
            continue
        while parser.token is not None and not parser.peek("endmodule"):
            parser.advance()
        parser.expect("endmodule")
    raise NetlistError(f"no module {top} in {path}")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise NetlistError(f"cannot read netlist {path}: {error.strerror}")
    return Parser(text, path).modules()


# Cell models: port directions only

MODEL_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[^\sA-Za-z_0-9]", re.S)


def read_model_ports(paths):
    """Port directions of every module in the cell model files, for ANSI and non-ANSI headers."""
    cells = {}
    for path in paths:
        words = [word for word in MODEL_TOKEN.findall(open(path).read()) if not word.startswith("/")]
        index = 0
        while index < len(words):
            word = words[index]
            if word == "primitive":
                index = words.index("endprimitive", index)
            elif word == "module":
                end = words.index("endmodule", index)
                cells[words[index + 1]] = model_ports(words[index + 2:end])
                index = end
            index += 1
    return cells


def model_ports(words):
    ports = {}
    index = 0
    while index < len(words):
        direction = words[index]
        index += 1
        if direction not in DIRECTIONS:
            continue
        while index < len(words) and words[index] in ("wire", "reg", "logic", "signed", "var"):
            index += 1
        width = 1
        if words[index] == "[":
            msb, lsb = int(words[index + 1]), int(words[index + 3])
            width = abs(msb - lsb) + 1
            index += 5
        while index < len(words) and re.match(r"[A-Za-z_]", words[index]):
            if words[index] in DIRECTIONS:
                break
            ports[words[index]] = (direction, width)
            index += 1
            if index < len(words) and words[index] == ",":
                index += 1
            else:
                break
    return ports


def module_ports(module):
    return {name: (direction, 1 if msb is None else abs(msb - lsb) + 1)
            for name, (direction, msb, lsb) in module.ports.items()}


# Cell roles on a scan path. Threshold flavours share one function, so the suffix is dropped.

def plain(name):
    return name[1:] if name.startswith("\\") else name


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def cell_role(cell):
    base = base_cell(cell)
    if base.startswith(("SDFH", "SDFL")):
        return "flop"
    if base.startswith(("DLL", "DHL")):
        return "latch"
    if base.startswith(("BUF", "HB", "CKBUF")):
        return "buffer"
    if base.startswith(("INV", "CKINV")):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith(("DFF", "ASYNC")):
        return "plain flop"
    return None


SYNC_FIRST_STAGE = re.compile(r"(^|\.)u_[A-Za-z0-9_]*sync[A-Za-z0-9_]*\.(u_)?stage1\b")


def is_sync_first_stage(name, cell):
    return bool(SYNC_FIRST_STAGE.search(name)) or (base_cell(cell).startswith("DFFASR") and "stage1" in name)


# Connectivity

class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = dict(cells)
        for module in modules.values():
            self.cells[module.name] = module_ports(module)
        self.drivers = {}
        self.memo = {}
        self.clock_memo = {}

    def pin_direction(self, cell, pin):
        ports = self.cells.get(cell)
        if ports is None:
            ports = self.cells.get(re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell))
        if ports is None:
            raise NetlistError(f"no model of cell {cell}")
        if pin not in ports:
            raise NetlistError(f"cell {cell} has no pin {pin}")
        return ports[pin][0]

    def driver_map(self, module):
        if module.name in self.drivers:
            return self.drivers[module.name]
        drivers = {}

        def drive(bit, source):
            if bit.startswith("'"):
                raise NetlistError(f"{module.name}: {source} drives a constant")
            if bit in drivers:
                raise NetlistError(f"{module.name}: net {bit} has two drivers, {drivers[bit]} and {source}")
            drivers[bit] = source

        for name, (direction, _, _) in module.ports.items():
            if direction != "output":
                for bit in module.bits_of(name):
                    drive(bit, ("port", name))
        for target, source in module.assigns:
            drive(target, ("assign", source))
        for instance, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                direction = self.pin_direction(cell, pin)
                if direction == "input":
                    continue
                width = len(bits)
                for position, bit in enumerate(bits):
                    pin_bit = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    if not bit.startswith("'"):
                        drive(bit, ("cell", instance, pin_bit))
        self.drivers[module.name] = drivers
        return drivers

    def pin_net(self, module, instance, pin):
        cell, pins = module.instances[instance]
        match = re.match(r"(.*)\[(\d+)\]$", pin)
        if pin in pins and len(pins[pin]) == 1:
            return pins[pin][0]
        if match and match.group(1) in pins:
            bits = pins[match.group(1)]
            return bits[len(bits) - 1 - int(match.group(2))]
        raise NetlistError(f"{module.name}: {instance} ({cell}) has no connection on {pin}")

    def trace_back(self, module, bit):
        """Walk from a net back to an input port, through scan elements and blocks.

        Returns the input port bit reached and the elements passed, in order from that input on.
        """
        key = (module.name, bit)
        if key in self.memo:
            return self.memo[key]
        drivers = self.driver_map(module)
        hops = []
        seen = set()
        start = bit
        while True:
            if bit in seen:
                raise NetlistError(f"{module.name}: scan path from {start} loops at {bit}")
            seen.add(bit)
            if bit.startswith("'"):
                raise NetlistError(f"{module.name}: scan path from {start} ends on constant {bit[1:]}")
            source = drivers.get(bit)
            if source is None:
                raise NetlistError(f"{module.name}: scan path from {start} reaches undriven net {bit}")
            if source[0] == "port":
                break
            if source[0] == "assign":
                bit = source[1]
                continue
            _, instance, pin = source
            cell = module.instances[instance][0]
            role = cell_role(cell)
            if cell in self.modules:
                entry, inner = self.trace_back(self.modules[cell], pin)
                hops.append({"block": instance, "cell": cell, "exit": pin, "entry": entry,
                             "hops": inner})
                bit = self.pin_net(module, instance, entry)
            elif role == "flop" and pin in ("QN", "Q"):
                hops.append({"flop": instance, "cell": cell, "invert": pin == "QN"})
                bit = self.pin_net(module, instance, "SI")
            elif role == "latch" and pin == "Q":
                hops.append({"latch": instance, "cell": cell})
                bit = self.pin_net(module, instance, "D")
            elif role in ("buffer", "inverter") and pin == "Y":
                hops.append({role: instance, "cell": cell})
                bit = self.pin_net(module, instance, "A")
            else:
                raise NetlistError(f"{module.name}: scan path from {start} reaches {instance} ({cell}) "
                                   f"pin {pin}, which is no scan element")
        hops.reverse()
        self.memo[key] = (bit, hops)
        return bit, hops

    def clock_root(self, module, bit):
        """Input port behind a clock or scan enable net, followed back through buffers, inverters, clock
        gates and a PLL in bypass, or else the first driver that is none of these."""
        drivers = self.driver_map(module)
        path = []
        while True:
            if bit.startswith("'"):
                root = f"constant {bit[1:]}"
                break
            key = (module.name, bit)
            if key in self.clock_memo:
                root = self.clock_memo[key]
                break
            path.append(key)
            source = drivers.get(bit)
            if source is None:
                root = f"undriven {bit}"
                break
            if source[0] == "port":
                root = bit
                break
            if source[0] == "assign":
                bit = source[1]
                continue
            _, driver, driver_pin = source
            cell, pins = module.instances[driver]
            role = cell_role(cell)
            if role in ("buffer", "inverter") and driver_pin == "Y":
                bit = self.pin_net(module, driver, "A")
            elif role == "gate" and driver_pin == "GCLK":
                bit = self.pin_net(module, driver, "CLK")
            elif driver_pin == "clk_out" and "ref_clk" in pins:
                bit = self.pin_net(module, driver, "ref_clk")
            else:
                root = f"{driver}.{driver_pin}"
                break
        for key in path:
            self.clock_memo[key] = root
        return root

    def is_input(self, module, bit):
        source = self.driver_map(module).get(bit)
        return source is not None and source[0] == "port"


# Chains

def flatten(hops, design, module, prefix=""):
    """Every element of a traced path in shift order, with the clock of each flop and latch and the
    scan enable of each flop."""
    for hop in hops:
        if "block" in hop:
            inner = design.modules[hop["cell"]]
            inner_prefix = prefix + plain(hop["block"]) + "."
            for element in flatten(hop["hops"], design, inner, inner_prefix):
                for field in ("clock", "enable"):
                    root = element.get(field)
                    if root and root.startswith(inner_prefix) and design.is_input(inner, root[len(inner_prefix):]):
                        outer = design.pin_net(module, hop["block"], root[len(inner_prefix):])
                        element = dict(element, **{field: prefix + design.clock_root(module, outer)})
                yield element
        elif "flop" in hop or "latch" in hop:
            kind = "flop" if "flop" in hop else "latch"
            clock = design.clock_root(module, design.pin_net(module, hop[kind], "CLK"))
            element = {"kind": kind, "name": prefix + plain(hop[kind]), "cell": hop["cell"],
                       "clock": prefix + clock, "invert": hop.get("invert", False)}
            if kind == "flop":
                element["enable"] = prefix + design.clock_root(module, design.pin_net(module, hop[kind], "SE"))
            yield element
        else:
            kind = "buffer" if "buffer" in hop else "inverter"
            yield {"kind": kind, "name": prefix + plain(hop[kind]), "cell": hop["cell"], "clock": None,
                   "invert": kind == "inverter"}


def segments(hops, design):
    parts = []
    for hop in hops:
        if "block" in hop:
            count = sum(1 for element in flatten(hop["hops"], design, design.modules[hop["cell"]])
                        if element["kind"] == "flop")
            parts.append({"where": f"{hop['block']} {hop['entry']} to {hop['exit']}", "flops": count})
        elif "flop" in hop:
            if parts and parts[-1].get("local"):
                parts[-1]["flops"] += 1
            else:
                parts.append({"where": "own flops", "flops": 1, "local": True})
    for part in parts:
        part.pop("local", None)
    return parts


def trace_chains(design, top, scan_in="scan_in", scan_out="scan_out", scan_enable="scan_en"):
    module = design.modules[top]
    for port, direction in ((scan_in, "input"), (scan_out, "output")):
        if port not in module.ports or module.ports[port][0] != direction:
            raise NetlistError(f"{top} has no {direction} port {port}")
    outputs = module.bits_of(scan_out)[::-1]
    chains, errors = [], []
    for index, out_bit in enumerate(outputs):
        chain = {"index": index, "scan_out": out_bit}
        try:
            in_bit, hops = design.trace_back(module, out_bit)
        except NetlistError as error:
            chain.update(scan_in=None, error=str(error), flops=0)
            errors.append(f"chain {index}: {error}")
            chains.append(chain)
            continue
        elements = list(flatten(hops, design, module))
        flops = [element for element in elements if element["kind"] == "flop"]
        chain.update(
            scan_in=in_bit,
            flops=len(flops),
            latches=sum(element["kind"] == "latch" for element in elements),
            buffers=sum(element["kind"] == "buffer" for element in elements),
            inverters=sum(element["kind"] == "inverter" for element in elements),
            invert=sum(element["invert"] for element in elements) % 2 == 1,
            first_flop=flops[0]["name"] if flops else None,
            last_flop=flops[-1]["name"] if flops else None,
            last_cell=flops[-1]["cell"] if flops else None,
            clocks=dict(Counter(element["clock"] for element in elements if element["clock"])),
            segments=segments(hops, design),
            elements=[[element["kind"], element["name"]] for element in elements],
        )
        expected_in = f"{scan_in}[{index}]" if len(outputs) > 1 else scan_in
        if in_bit != expected_in:
            errors.append(f"chain {index}: {out_bit} traces back to {in_bit}, not {expected_in}")
        if not flops:
            errors.append(f"chain {index}: no flops between {in_bit} and {out_bit}")
        elif is_sync_first_stage(flops[-1]["name"], flops[-1]["cell"]):
            errors.append(f"chain {index}: ends on a synchronizer's first stage, {flops[-1]['name']}")
        stray = [flop for flop in flops if flop["enable"] != scan_enable]
        if stray:
            errors.append(f"chain {index}: {len(stray)} flops take their scan enable from elsewhere than "
                          f"{scan_enable}, first {stray[0]['name']} from {stray[0]['enable']}")
        chains.append(chain)

    chained = Counter()
    for chain in chains:
        for kind, name in chain.get("elements", []):
            if kind == "flop":
                chained[name] += 1
    for name, count in chained.items():
        if count > 1:
            errors.append(f"flop {name} lies on {count} chains")
    # Spare flops stand outside scan until a metal-only change joins one to a chain, so they are
    # counted apart. Every other scan flop must be on a chain.
    scan_flops, plain_flops, spare_flops = all_flops(design, module)
    unchained = sorted(set(scan_flops) - set(chained))
    if unchained:
        errors.append(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")
    return {
        "top": top,
        "chains": chains,
        "scan_flops": len(scan_flops),
        "unchained_scan_flops": unchained,
        "plain_flops": plain_flops,
        "spare_flops": sorted(set(spare_flops) - set(chained)),
        "errors": errors,
    }


SPARE_FLOP = re.compile(r"(^|\.)spare_g\d+_sdfh$")


def is_tied_spare(design, module, instance, name, cell):
    """A spare flop: named as one, with its clock, data, scan input and scan enable on a tie cell."""
    if not SPARE_FLOP.search(name):
        return False
    drivers = design.driver_map(module)
    for pin in ("CLK", "D", "SI", "SE"):
        source = drivers.get(design.pin_net(module, instance, pin))
        if source is None or source[0] != "cell" or \
                not base_cell(module.instances[source[1]][0]).startswith("TIELO"):
            return False
    return True


def all_flops(design, module, prefix=""):
    scan, plain_flops, spares = [], [], []
    for instance, (cell, _) in module.instances.items():
        name = prefix + plain(instance)
        if cell in design.modules:
            inner_scan, inner_plain, inner_spares = all_flops(design, design.modules[cell], name + ".")
            scan += inner_scan
            plain_flops += inner_plain
            spares += inner_spares
        elif cell_role(cell) == "flop":
            (spares if is_tied_spare(design, module, instance, name, cell) else scan).append(name)
        elif cell_role(cell) == "plain flop":
            plain_flops.append({"name": name, "cell": cell, "sync_first_stage": is_sync_first_stage(name, cell)})
    return scan, plain_flops, spares


def load(netlists, models, top):
    modules = {}
    for path in netlists:
        for name, module in read_netlist(path).items():
            if name in modules:
                raise NetlistError(f"module {name} is defined in two netlists")
            modules[name] = module
    if top not in modules:
        raise NetlistError(f"no module {top} in {', '.join(netlists)}")
    return Design(modules, read_model_ports(models))


def report(result):
    lines = [f"Scan chains of {result['top']}", ""]
    lines.append(f"{'chain':>5}  {'from':<12} {'to':<12} {'flops':>6} {'latches':>7} {'buffers':>7} "
                 f"{'inverters':>9} {'polarity':<9} {'last flop'}")
    for chain in result["chains"]:
        if chain.get("error"):
            lines.append(f"{chain['index']:>5}  broken: {chain['error']}")
            continue
        lines.append(f"{chain['index']:>5}  {chain['scan_in']:<12} {chain['scan_out']:<12} {chain['flops']:>6} "
                     f"{chain['latches']:>7} {chain['buffers']:>7} {chain['inverters']:>9} "
                     f"{'inverted' if chain['invert'] else 'true':<9} {chain['last_flop']}")
    lines.append("")
    for chain in result["chains"]:
        if chain.get("segments"):
            parts = ", ".join(f"{part['where']} {part['flops']}" for part in chain["segments"])
            clocks = ", ".join(f"{clock} {count}" for clock, count in sorted(chain["clocks"].items()))
            lines.append(f"chain {chain['index']}: {parts}; clocked by {clocks}")
    lines.append("")
    lines.append(f"scan flops {result['scan_flops']}, on no chain {len(result['unchained_scan_flops'])}, "
                 f"flops outside scan {len(result['plain_flops'])}")
    lines.append(f"spare flops {len(result['spare_flops'])}, outside scan by design: clock, data, scan input and "
                 f"scan enable on their group's tie cell; full scan counts the functional flops alone")
    for flop in result["plain_flops"]:
        lines.append(f"  outside scan: {flop['name']} ({flop['cell']})")
    for error in result["errors"]:
        lines.append(f"ERROR: {error}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, repeatable")
    parser.add_argument("--model", action="append", default=[], help="cell model file, repeatable")
    parser.add_argument("--top", required=True)
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--report", help="write the table here as well")
    args = parser.parse_args()

    try:
        design = load(args.netlist, args.model, args.top)
        result = trace_chains(design, args.top)
    except NetlistError as error:
        print(f"ERROR: {error}", file=sys.stderr)
        return 1
    result["netlists"] = args.netlist
    text = report(result)
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(result, handle, indent=1)
    return 1 if result["errors"] else 0


if __name__ == "__main__":
    sys.exit(main())
