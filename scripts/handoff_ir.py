#!/usr/bin/env python3
"""Static drop report and drop map of one level for the hand-off, from its sign-off run."""

import argparse
import csv
import hashlib
import json
import os
import pathlib
import re
import struct
import sys
import textwrap
import tomllib
import zlib


class DropError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise DropError(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Sign-off's figures
def judged_drops(report, path):
    """{rail: (percent as written, limit, text)} of the run's ir check."""
    ir = report.get("checks", {}).get("ir")
    if not ir:
        raise DropError(f"{path}: the run has no ir check")
    drops = {}
    for item in ir.get("items", []):
        if not item.get("name", "").startswith("drop/"):
            continue
        text = item.get("text", "")
        match = re.match(r"^\s*(-?[\d.]+) % \(at most ([\d.]+)\)", text)
        if not match or item.get("status") == "error":
            raise DropError(f"{path}: cannot read {item.get('name')}: {text}")
        drops[item["name"][len("drop/"):]] = (match.group(1), float(match.group(2)), text)
    if not drops:
        raise DropError(f"{path}: the ir check gives no drop by rail")
    return drops, ir


def supply(log):
    found = re.search(r"^Supply voltage\s*:\s*(\S+) V", read(log), re.M)
    if not found:
        raise DropError(f"{log}: no supply voltage")
    return float(found.group(1))


def voltages(path):
    """(instance, layer, x, y, volts) of every row of a sign-off voltage file."""
    if not os.path.isfile(path):
        raise DropError(f"{path} is missing")
    rows = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise DropError(f"{path}: unexpected columns {header}")
        for line, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise DropError(f"{path} line {line}: {len(row)} fields")
            rows.append((row[0], row[2], float(row[3]), float(row[4]), float(row[5])))
    if not rows:
        raise DropError(f"{path}: no rows")
    return rows


# Layout
def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE (\S+) BY (\S+) ;", read(lef), re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def layout(def_file, sizes):
    """Die size in um and the rectangle of every component that is a macro of SIZES."""
    units = None
    die = None
    blocks = {}
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match and match.group(2) in sizes:
                    name, reference, x, y, orientation = match.groups()
                    width, height = sizes[reference]
                    if orientation in ("W", "E", "FW", "FE"):
                        width, height = height, width
                    blocks[name] = (reference, int(x) / units, int(y) / units, width, height)
    if units is None or die is None:
        raise DropError(f"{def_file}: no units or die area")
    return (die[0] / units, die[1] / units), blocks


# Picture
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", " ": "00000 00000 00000 00000 00000 00000 00000",
    "m": "00000 00000 11010 10101 10101 10101 10101", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
    "P": "11110 10001 10001 11110 10000 10000 10000", "L": "10000 10000 10000 10000 10000 10000 11111",
}
STOPS = [(0.0, (48, 18, 59)), (0.25, (65, 130, 240)), (0.5, (30, 210, 170)), (0.75, (245, 190, 60)),
         (1.0, (160, 20, 10))]
EMPTY = (225, 225, 225)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return STOPS[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (width * height * 3))

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = (y * self.width + x) * 3
            self.pixels[offset:offset + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height)):
            offset = (y * self.width + max(x0, 0)) * 3
            count = min(x1, self.width) - max(x0, 0)
            if count > 0:
                self.pixels[offset:offset + count * 3] = bytes(rgb) * count

    def outline(self, x0, y0, x1, y1, rgb):
        self.box(x0, y0, x1, y0 + 1, rgb)
        self.box(x0, y1 - 1, x1, y1, rgb)
        self.box(x0, y0, x0 + 1, y1, rgb)
        self.box(x1 - 1, y0, x1, y1, rgb)

    def text(self, x, y, words, scale=2):
        for character in words:
            rows = GLYPHS[character].split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        self.box(x + column * scale, y + row * scale, x + (column + 1) * scale,
                                 y + (row + 1) * scale, (0, 0, 0))
            x += 6 * scale

    def png(self, path):
        raw = b"".join(b"\x00" + bytes(self.pixels[row * self.width * 3:(row + 1) * self.width * 3])
                       for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        pathlib.Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                                       + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(path, die, panels, blocks, full_scale_mv):
    """One panel a rail: cells and macros coloured by drop, feed points in black, full scale at the limit."""
    scale = max(1, round(400 / die[0]))
    width, height = round(die[0] * scale), round(die[1] * scale)
    margin, gap, title = 12, 24, 24
    canvas = Canvas(margin * 2 + len(panels) * width + (len(panels) - 1) * gap, margin + title + height + 64)
    for index, (rail, points, feeds) in enumerate(panels):
        left = margin + index * (width + gap)
        top = margin + title
        canvas.box(left, top, left + width, top + height, EMPTY)
        drops = {}
        for name, layer, x, y, drop in points:
            if name in blocks:
                continue
            pixel = (int(x * scale), int((die[1] - y) * scale))
            if drop > drops.get(pixel, -1.0):
                drops[pixel] = drop
        # Supply pins sit on every other row's rail, so at a scale that is no whole multiple of the rail
        # pitch some pixel rows get none; each empty pixel takes its worst neighbour to close them.
        filled = {}
        for (x, y), drop in drops.items():
            for neighbour in ((x + 1, y), (x - 1, y), (x, y + 1), (x, y - 1)):
                if neighbour not in drops and drop > filled.get(neighbour, -1.0):
                    filled[neighbour] = drop
        drops.update(filled)
        for (x, y), drop in drops.items():
            if 0 <= x < width and 0 <= y < height:
                canvas.put(left + x, top + y, colour(drop / full_scale_mv))
        by_name = {name: drop for name, layer, x, y, drop in points}
        for name, (reference, x, y, block_width, block_height) in blocks.items():
            x0, x1 = left + round(x * scale), left + round((x + block_width) * scale)
            y0, y1 = top + round((die[1] - y - block_height) * scale), top + round((die[1] - y) * scale)
            if name in by_name:
                canvas.box(x0, y0, x1, y1, colour(by_name[name] / full_scale_mv))
            canvas.outline(x0, y0, x1, y1, (0, 0, 0))
        for x, y in feeds:
            canvas.box(left + round(x * scale) - 1, top + round((die[1] - y) * scale) - 1,
                       left + round(x * scale) + 1, top + round((die[1] - y) * scale) + 1, (0, 0, 0))
        name, layer, x, y, drop = max(points, key=lambda point: point[4])
        x, y = left + round(x * scale), top + round((die[1] - y) * scale)
        canvas.outline(x - 6, y - 6, x + 7, y + 7, (0, 0, 0))
        canvas.outline(x - 5, y - 5, x + 6, y + 6, (255, 255, 255))
        canvas.outline(left - 1, top - 1, left + width + 1, top + height + 1, (0, 0, 0))
        canvas.text(left, margin, rail)

    bar_top = margin + title + height + 14
    bar_width = canvas.width - 2 * margin
    for step in range(bar_width):
        canvas.box(margin + step, bar_top, margin + step + 1, bar_top + 14, colour(step / (bar_width - 1)))
    canvas.outline(margin - 1, bar_top - 1, margin + bar_width + 1, bar_top + 15, (0, 0, 0))
    canvas.text(margin, bar_top + 22, "0")
    label = f"{full_scale_mv:.1f} mV"
    canvas.text(margin + bar_width - len(label) * 12, bar_top + 22, label)
    middle = f"{full_scale_mv / 2:.1f}"
    canvas.text(margin + bar_width // 2 - len(middle) * 6, bar_top + 22, middle)
    canvas.png(path)


def power_comments(config_file):
    """The comment lines just above and inside the configuration's [power] table."""
    lines = read(config_file).splitlines()
    if "[power]" not in lines:
        return []
    start = lines.index("[power]")
    above = []
    for line in reversed(lines[:start]):
        if not line.startswith("#"):
            break
        above.insert(0, line.lstrip("# "))
    inside = []
    pending = []
    for line in lines[start + 1:]:
        if line.startswith("["):
            break
        if line.startswith("#"):
            pending.append(line.lstrip("# "))
        elif line.strip():
            inside += pending
            pending = []
    return [" ".join(above)] * bool(above) + [" ".join(inside)] * bool(inside)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--config", required=True, help="the level's sign-off configuration")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files of the macros that the map draws whole")
    parser.add_argument("--ir-split", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--out", required=True, help="folder of the report and the picture")
    args = parser.parse_args(argv)

    try:
        report_path = os.path.join(args.signoff, "report.json")
        report = json.loads(read(report_path))
        digest = report.get("inputs", {}).get(args.def_file)
        if digest is None:
            raise DropError(f"{report_path}: the run did not read {args.def_file}")
        if digest != sha256(args.def_file):
            raise DropError(f"{args.def_file} has changed since the run of {report_path}")
        judged, ir = judged_drops(report, report_path)
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)

        rails = {}
        for rail in judged:
            base = os.path.join(args.signoff, "ir", rail)
            rails[rail] = (supply(base + ".log"), voltages(base + ".voltage.csv"))
        nominal = max(volts for volts, rows in rails.values())
        if nominal <= 0:
            raise DropError(f"{args.signoff}/ir: no rail with a supply")

        table = [("Rail", "Supply (V)", "Worst drop (mV)", "Drop (%)", "Limit (%)", "x (um)", "y (um)", "Layer",
                  "Instance")]
        worst = {}
        for rail, (volts, rows) in sorted(rails.items()):
            drops = [(name, layer, x, y, abs(volts - value) * 1000) for name, layer, x, y, value in rows]
            name, layer, x, y, drop = max(drops, key=lambda row: row[4])
            percent = drop / (nominal * 1000) * 100
            written, limit, text = judged[rail]
            places = len(written.split(".")[1]) if "." in written else 0
            if abs(percent - float(written)) > 0.5 * 10 ** -places + 1e-9:
                raise DropError(f"{rail}: the voltage file gives {percent:.5f}%, sign-off judged {written}%")
            worst[rail] = drops
            table.append((rail, f"{volts:g}", f"{drop:.2f}", f"{percent:.3f}", f"{limit:g}", f"{x:.3f}", f"{y:.3f}",
                          layer, name.replace("\\", "")))

        split = read(args.ir_split)
        split_rows = [line for line in split.splitlines() if line.strip()]
        if not re.search(r"^drop split: (PASS|FAIL)$", split, re.M):
            raise DropError(f"{args.ir_split}: no verdict")

        # The configuration may have moved on since the run, and then its feed points are not the run's.
        sources = config.get("power", {}).get("sources", {})
        used = dict(re.findall(r"(\w+) at the (\d+) points of power\.sources", " ".join(ir.get("notes", []))))
        for rail, points in sources.items():
            if used.get(rail) != str(len(points)):
                raise DropError(f"{args.config} feeds {rail} at {len(points)} points, and the run of {report_path} "
                                f"at {used.get(rail, 'none of them')}: sign the level off again")
        feeds = {rail: [(x, y) for layer, x, y in points] for rail, points in sources.items()}
        limit_pct = min(limit for written, limit, text in judged.values())
        full_scale = limit_pct / 100 * nominal * 1000
        sizes = macro_sizes(args.lef)
        die, blocks = layout(args.def_file, sizes)

        os.makedirs(args.out, exist_ok=True)
        picture = os.path.join(args.out, f"{args.level}_drop.png")
        panels = [(rail, worst[rail], feeds.get(rail, [])) for rail in sorted(worst) if len(worst[rail]) > 1]
        draw(picture, die, panels, blocks, full_scale)
    except (DropError, OSError, tomllib.TOMLDecodeError, ValueError) as error:
        sys.exit(f"handoff_ir: {error}")

    widths = [max(len(str(row[index])) for row in table) for index in range(len(table[0]))]
    lines = [f"{args.level} static drop, written by scripts/handoff_ir.py from the sign-off run {args.run}", ""]
    lines.append(f"Worst drop of each rail ({args.signoff}/ir/RAIL.voltage.csv, mode "
                 f"{config.get('power', {}).get('mode', 'func')}, percent of {nominal:g} V)")
    for index, row in enumerate(table):
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append("  ".join("-" * width for width in widths))
    lines.append("")
    lines.append(f"Sign-off's ir check ({report_path}): {ir.get('status', 'unknown').upper()}")
    for rail, (written, limit, text) in sorted(judged.items()):
        lines.append(f"  drop/{rail}: {text}")
    lines += [""] + [f"Split across the levels ({args.ir_split})"] + [f"  {line}" for line in split_rows]

    lines += ["", "Feed points"]
    for note in ir.get("notes", []):
        lines += textwrap.wrap(f"Sign-off: {note}", 110, initial_indent="  ", subsequent_indent="  ")
    if sources:
        for comment in power_comments(args.config):
            lines += textwrap.wrap(f"{args.config}: {comment}", 110, initial_indent="  ", subsequent_indent="  ")
        for rail, points in sorted(sources.items()):
            layers = sorted({layer for layer, x, y in points})
            lines.append(f"  {rail}: {len(points)} points on {', '.join(layers)} ([power] sources.{rail}), x "
                         f"{min(x for l, x, y in points):.1f} to {max(x for l, x, y in points):.1f} um, y "
                         f"{min(y for l, x, y in points):.1f} to {max(y for l, x, y in points):.1f} um")
    else:
        lines += textwrap.wrap(f"{args.config} gives no [power] sources, so sign-off feeds each rail over the "
                               f"level's own supply pins, as noted above.", 110, initial_indent="  ",
                               subsequent_indent="  ")

    lines += ["", "Drop map"]
    scale = max(1, round(400 / die[0]))
    pixels = "one pixel" if scale == 1 else f"{scale} pixels"
    lines += textwrap.wrap(
        f"{os.path.basename(picture)} shows one panel a rail ({', '.join(rail for rail, points, feed in panels)}), "
        f"north up, at {pixels} a micron over the {die[0]:g} x {die[1]:g} um die. Each "
        f"pixel takes the worst drop of the cells whose supply pin lies in it, and each macro "
        f"({', '.join(sorted({reference for reference, *rest in blocks.values()})) or 'none'}) is filled with the "
        f"drop at its own supply pin and outlined in black. The scale runs from 0 (dark blue) to {full_scale:.1f} mV "
        f"(dark red), the level's limit of {limit_pct:g}% of {nominal:g} V. Grey is no cell, and a square marks the "
        f"worst point. " + ("Black dots are the feed points." if sources else ""), 110,
        initial_indent="  ", subsequent_indent="  ")
    single = [rail for rail in sorted(worst) if len(worst[rail]) == 1]
    if single:
        lines += textwrap.wrap(f"{', '.join(single)} has a single pin in the level and no panel.", 110,
                               initial_indent="  ", subsequent_indent="  ")
    pathlib.Path(os.path.join(args.out, f"{args.level}_ir.txt")).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
