#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of the top turned into inner wires.

The equivalence check compares the placed netlist with an RTL whose scan outputs are tied low,
so the scan outputs are taken off both sides.
"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="output port to drop, a bus without its bits")
    args = parser.parse_args()

    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{args.netlist}: no module {args.top}")
    body_end = text.index("endmodule", header.end())
    body = text[header.end():body_end]

    ports = [name.strip() for name in header.group(1).split(",")]
    for port in args.port:
        if port not in ports:
            sys.exit(f"{args.netlist}: {args.top} has no port {port}")
        ports.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"{args.netlist}: {port} is not declared as one output")

    new_header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    with open(args.output, "w") as out:
        out.write(text[:header.start()] + new_header + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
