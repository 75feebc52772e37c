#!/usr/bin/env python3
"""Copy of a DEF with one spare flop's clock pin taken off its tie net and put on another net, for
the spare finish's check of unclocked pins to be seen failing."""

import argparse
import fnmatch
import re
import sys


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--flop", required=True, help="spare flop, spare_gNN_sdfh")
    parser.add_argument("--onto", required=True, help="pattern of the net to take the clock pin; the first match does")
    parser.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    if not re.match(r"spare_g\d+_sdfh$", args.flop):
        sys.exit(f"spare_unclock: {args.flop} is not a spare flop")

    with open(args.def_file) as handle:
        lines = handle.readlines()
    pin = f"( {args.flop} CLK )"
    nets = False
    start = tie = onto = None
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            nets = True
        elif line.startswith("END NETS"):
            break
        elif nets and line.lstrip().startswith("- "):
            start = number
            name = line.split()[1]
            if onto is None and fnmatch.fnmatchcase(name, args.onto):
                onto = (number, name)
        if nets and pin in line and tie is None:
            tie = (number, lines[start].split()[1])
    if tie is None or not re.match(r"spare_g\d+_low$", tie[1]):
        sys.exit(f"spare_unclock: {args.flop}/CLK is on no tie net in {args.def_file}")
    if onto is None:
        sys.exit(f"spare_unclock: no net matches {args.onto} in {args.def_file}")

    lines[tie[0]] = lines[tie[0]].replace(pin + " ", "", 1).replace(pin, "", 1)
    head = f"- {onto[1]} "
    lines[onto[0]] = lines[onto[0]].replace(head, head + pin + " ", 1)
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print(f"spare_unclock: {args.flop}/CLK moved from {tie[1]} to {onto[1]}, written to {args.out}")


if __name__ == "__main__":
    main()
