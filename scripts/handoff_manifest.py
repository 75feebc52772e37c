#!/usr/bin/env python3
"""Writes the MANIFEST of one hand-off folder: what each file holds, its size and where it came from."""

import argparse
import pathlib
import re
import subprocess
import sys
import textwrap

ROOT = pathlib.Path(__file__).resolve().parent.parent
SOURCE = re.compile(r"^\s*source\s+(.+?)\s*$", re.MULTILINE)
SIBLING = re.compile(r"^\[file join \[file dirname \[info script\]\] (\S+)\]$")


def build_commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, check=True,
                          capture_output=True, text=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, check=True,
                             capture_output=True, text=True).stdout.strip()
    return head + ("-dirty" if changes else "")


def sourced_files(sdc):
    """(name, inside the repository) of each file that an SDC sources, directly or through others."""
    found = []
    pending = [ROOT / sdc]
    while pending:
        text = pending.pop(0).read_text()
        for argument in SOURCE.findall(text):
            sibling = SIBLING.match(argument)
            if sibling:
                path = (ROOT / sdc).parent / sibling.group(1)
            else:
                path = pathlib.Path(argument)
            path = path if path.is_absolute() else ROOT / path
            inside = ROOT in path.resolve().parents
            name = str(path.relative_to(ROOT)) if inside else str(path)
            if (name, inside) in found:
                continue
            found.append((name, inside))
            if inside:
                pending.append(path)
    return found


def origin(text):
    """The origin as given, with the files that a written SDC's source pulled in."""
    match = re.match(r"^write_sdc of (\S+)", text)
    if not match:
        return text
    pulled = sourced_files(match.group(1))
    if not pulled:
        return text
    words = ", ".join(name if inside else f"{name} (outside the repository)" for name, inside in pulled)
    return f"{text}, which sources {words}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--title", required=True)
    parser.add_argument("--note", action="append", default=[], help="a paragraph at the head")
    parser.add_argument("--about", nargs=2, action="append", default=[], metavar=("FILE", "TEXT"),
                        help="what FILE holds, with its mode and corner")
    parser.add_argument("--origin", nargs=2, action="append", default=[], metavar=("FILE", "TEXT"),
                        help="where FILE came from")
    args = parser.parse_args()

    # Files in subfolders are named by their path within the folder.
    origins = dict(args.origin)
    abouts = dict(args.about)
    files = sorted(path.relative_to(args.folder).as_posix() for path in args.folder.rglob("*")
                   if path.is_file() and path.name != "MANIFEST")
    problems = []
    for label, table in (("origin", origins), ("description", abouts)):
        unknown = [name for name in files if name not in table]
        missing = [name for name in table if not (args.folder / name).is_file()]
        if unknown or missing:
            problems.append(f"no {label} for {unknown}, no file for {missing}")
    if problems:
        sys.exit(f"{args.folder}: " + "; ".join(problems))

    width = max(len(name) for name in files)
    lines = [
        "Written by scripts/handoff_manifest.py.",
        "",
        args.title,
        f"Built at commit {build_commit()}",
        "",
    ]
    for note in args.note:
        lines += textwrap.wrap(note, 110) + [""]
    lines.append(f"{'File':<{width}}  Holds")
    for name in files:
        lines.append(f"{name:<{width}}  {abouts[name]}")
    lines += ["", f"{'File':<{width}}  {'Bytes':>11}  Origin"]
    for name in files:
        size = (args.folder / name).stat().st_size
        lines.append(f"{name:<{width}}  {size:>11}  {origin(origins[name])}")
    (args.folder / "MANIFEST").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
