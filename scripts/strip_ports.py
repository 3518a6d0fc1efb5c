#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports turned into internal wires."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    header_end = text.index(");", text.index("module "))
    header = text[:header_end]
    body = text[header_end:]

    for port in args.port:
        # Take the port out of the module header
        names = [name.strip() for name in header[header.index("(") + 1:].split(",")]
        if names.count(port) != 1:
            sys.exit(f"strip_ports: port {port} is listed {names.count(port)} times in the header")
        names.remove(port)
        header = header[:header.index("(") + 1] + ",\n    ".join(names)

        # Declare it as a wire
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(r"\1wire\2" + port + ";", body)
        if count != 1:
            sys.exit(f"strip_ports: no output declaration of {port}")
        print(f"strip_ports: {port} is now an internal wire")

    with open(args.output, "w") as out:
        out.write(header + body)


if __name__ == "__main__":
    main()
