"""Corner order of the hand-off's Liberty views."""

import os
import pathlib
import re
import shutil

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
CORNERS = ("slow", "typical", "fast")
LAUNCH_TYPES = ("rising_edge", "falling_edge")
DELAY_TABLES = ("cell_rise", "cell_fall")

TOKEN = re.compile(
    r"""(?P<space>[ \t\r]+|\\\r?\n)
      | (?P<newline>\n)
      | (?P<comment>/\*.*?\*/|//[^\n]*)
      | (?P<string>"(?:[^"\\]|\\.)*")
      | (?P<punct>[(){}:;,])
      | (?P<word>[^\s(){}:;,"]+)""",
    re.VERBOSE | re.DOTALL,
)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    found = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "string":
            value = value[1:-1]
        found.append((kind, value))
    return found


def parse(text):
    """The Liberty file as a tree of groups."""
    stream = tokens(text)
    position = 0

    def skip_newlines():
        nonlocal position
        while position < len(stream) and stream[position][0] == "newline":
            position += 1

    def body(group):
        nonlocal position
        while True:
            skip_newlines()
            if position >= len(stream):
                return
            kind, value = stream[position]
            if value == "}" and kind == "punct":
                position += 1
                return
            position += 1
            skip_newlines()
            separator = stream[position][1]
            position += 1
            if separator == ":":
                words = []
                while position < len(stream) and stream[position][1] not in (";", "}") \
                        and stream[position][0] != "newline":
                    words.append(stream[position][1])
                    position += 1
                if position < len(stream) and stream[position][1] == ";":
                    position += 1
                group.attributes[value] = " ".join(words)
            elif separator == "(":
                names = []
                while stream[position][1] != ")":
                    if stream[position][0] not in ("newline", "punct"):
                        names.append(stream[position][1])
                    position += 1
                position += 1
                skip_newlines()
                if position < len(stream) and stream[position][1] == "{":
                    position += 1
                    child = Group(value, names)
                    group.groups.append(child)
                    body(child)
                else:
                    if position < len(stream) and stream[position][1] == ";":
                        position += 1
                    group.attributes.setdefault(value, names)
            else:
                raise ValueError(f"unexpected {separator!r} after {value!r}")

    top = Group("file", [])
    body(top)
    return top


def pins(cell):
    for pin in cell.children("pin"):
        yield pin
    for bus in cell.children("bus"):
        yield from bus.children("pin")


def launch_arcs(path):
    """{(pin, clock, edge, early or late, table, n): (least, largest)} of each clock-to-output table."""
    libraries = parse(path.read_text()).children("library")
    if not libraries:
        raise ValueError(f"{path} holds no library")
    arcs = {}
    for cell in libraries[0].children("cell"):
        for pin in pins(cell):
            if pin.attributes.get("direction") != "output":
                continue
            for timing in pin.children("timing"):
                edge = timing.attributes.get("timing_type")
                if edge not in LAUNCH_TYPES:
                    continue
                side = "early" if "sdf_cond" in timing.attributes else "late"
                for table in timing.groups:
                    if table.kind not in DELAY_TABLES:
                        continue
                    values = [float(number) for row in table.attributes.get("values", [])
                              for number in row.split(",") if number.strip()]
                    if not values:
                        continue
                    key = [pin.names[0], timing.attributes.get("related_pin"), edge, side, table.kind]
                    count = sum(1 for other in arcs if list(other[:5]) == key)
                    arcs[tuple(key + [count])] = (min(values), max(values))
    return arcs


def corner_faults(folder, level=None):
    """Arcs of a level's views that do not shrink from the slow corner to the fast one."""
    folder = pathlib.Path(folder)
    level = level or folder.name
    arcs = {corner: launch_arcs(folder / f"{level}_{corner}.lib") for corner in CORNERS}
    slow, typical, fast = (arcs[corner] for corner in CORNERS)
    faults = []
    if not slow:
        faults.append(f"{level}: the slow view has no clock-to-output arc")
    for key in sorted(set(slow) | set(typical) | set(fast), key=str):
        name = "{} from {} ({}, {}, {})".format(*key[:5])
        missing = [corner for corner in CORNERS if key not in arcs[corner]]
        if missing:
            faults.append(f"{level}: {name} is missing at {', '.join(missing)}")
            continue
        for bound, label in ((0, "least"), (1, "largest")):
            order = [arcs[corner][key][bound] for corner in ("fast", "typical", "slow")]
            if not order[0] < order[1] < order[2]:
                faults.append(f"{level}: {name}, {label} value fast {order[0]}, typical {order[1]}, "
                              f"slow {order[2]}")
    return faults


def requested_levels():
    return [pathlib.Path(folder) for folder in os.environ.get("HANDOFF_VIEWS", "").split()]


@pytest.mark.parametrize("folder", requested_levels(), ids=lambda folder: folder.name)
def test_handoff_views(folder):
    faults = corner_faults(folder)
    assert not faults, "\n".join(faults[:20] + [f"{len(faults)} faults in all"])


def test_pll_views():
    assert corner_faults(ROOT / "views", "sgm_pll") == []


def test_fast_view_equal_to_slow_fails(tmp_path):
    folder = tmp_path / "sgm_pll"
    folder.mkdir()
    for corner in CORNERS:
        shutil.copy(ROOT / "views" / f"sgm_pll_{corner}.lib", folder / f"sgm_pll_{corner}.lib")
    shutil.copy(ROOT / "views" / "sgm_pll_slow.lib", folder / "sgm_pll_fast.lib")
    faults = corner_faults(folder)
    assert faults
    assert all("fast" in fault for fault in faults)


def test_arc_missing_at_one_corner_fails(tmp_path):
    folder = tmp_path / "sgm_pll"
    folder.mkdir()
    for corner in CORNERS:
        shutil.copy(ROOT / "views" / f"sgm_pll_{corner}.lib", folder / f"sgm_pll_{corner}.lib")
    typical = folder / "sgm_pll_typical.lib"
    typical.write_text(typical.read_text().replace("rising_edge", "combinational"))
    assert any("missing at typical" in fault for fault in corner_faults(folder))
