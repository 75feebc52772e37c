#!/usr/bin/env python3
"""Names the spare group of a dump nearest a place that the spare check's failing runs remove: the
corridor west of a block's keep-out, or a corner of the die. Groups with a used spare are passed by."""

import argparse
import math
import re
import sys

from check_spares import SPARE_NAME, DumpError, read_used

TIE = re.compile(r"spare_g(\d+)_tie$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dump", required=True)
    place = parser.add_mutually_exclusive_group(required=True)
    place.add_argument("--west-of", metavar="BLOCK", help="the middle of the west side of the blockage around BLOCK")
    place.add_argument("--corner", choices=("nw", "ne", "sw", "se"), help="a corner of the die")
    parser.add_argument("--used", help="spares that a change uses")
    args = parser.parse_args()
    try:
        used = read_used(args.used) if args.used else {}
    except DumpError as error:
        sys.exit(f"spare_pick: {error}")

    die = blocks = None
    blockages, ties = [], {}
    blocks = {}
    with open(args.dump) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "die":
                die = [int(word) for word in words[1:5]]
            elif words[0] == "block":
                blocks[words[1]] = [int(word) for word in words[4:8]]
            elif words[0] == "blockage":
                blockages.append([int(word) for word in words[1:5]])
            elif words[0] == "inst" and TIE.match(words[1]):
                x0, y0, x1, y1 = (int(word) for word in words[6:10])
                ties[int(TIE.match(words[1]).group(1))] = ((x0 + x1) / 2, (y0 + y1) / 2)
    if die is None or not ties:
        sys.exit(f"spare_pick: {args.dump} has no die or no spare groups")
    for name in used:
        ties.pop(int(SPARE_NAME.match(name).group(1)), None)

    if args.west_of:
        if args.west_of not in blocks:
            sys.exit(f"spare_pick: no block {args.west_of} in {args.dump}")
        box = blocks[args.west_of]
        around = [b for b in blockages if b[0] <= box[0] and b[1] <= box[1] and b[2] >= box[2] and b[3] >= box[3]]
        box = min(around, key=lambda b: (b[2] - b[0]) * (b[3] - b[1])) if around else box
        point = (box[0], (box[1] + box[3]) / 2)
        # Only groups west of that side, so the one found stands in the corridor.
        ties = {group: spot for group, spot in ties.items() if spot[0] < box[0]}
    else:
        point = (die[0] if "w" in args.corner else die[2], die[3] if "n" in args.corner else die[1])
    if not ties:
        sys.exit("spare_pick: no group without a used spare on that side")
    group = min(ties, key=lambda number: math.hypot(ties[number][0] - point[0], ties[number][1] - point[1]))
    print(group)


if __name__ == "__main__":
    main()
