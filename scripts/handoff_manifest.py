#!/usr/bin/env python3
"""Writes the MANIFEST of one hand-off folder: its files, their sizes and where each came from."""

import argparse
import pathlib
import re
import subprocess
import sys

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
    parser.add_argument("--origin", nargs=2, action="append", default=[], metavar=("FILE", "TEXT"),
                        help="where FILE came from")
    args = parser.parse_args()

    origins = dict(args.origin)
    files = sorted(path for path in args.folder.iterdir() if path.is_file() and path.name != "MANIFEST")
    unknown = [path.name for path in files if path.name not in origins]
    missing = [name for name in origins if not (args.folder / name).is_file()]
    if unknown or missing:
        sys.exit(f"{args.folder}: no origin for {unknown}, no file for {missing}")

    width = max(len(path.name) for path in files)
    lines = [
        "Written by scripts/handoff_manifest.py.",
        "",
        args.title,
        f"Built at commit {build_commit()}",
        "",
        f"{'File':<{width}}  {'Bytes':>11}  Origin",
    ]
    for path in files:
        lines.append(f"{path.name:<{width}}  {path.stat().st_size:>11}  {origin(origins[path.name])}")
    (args.folder / "MANIFEST").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
