#!/usr/bin/env python3
"""Cell counts of a synthesized netlist, by unit and threshold."""

import argparse
import re
import sys
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    args = parser.parse_args()

    text = open(args.netlist).read()
    if args.netlist.endswith(".def"):
        body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
        found = [(master, name) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", body, re.M)]
    else:
        instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)
        body = text[text.index(");", text.index("module ")):]
        found = instance.findall(body)
    cells = Counter()
    units = Counter()
    thresholds = Counter()
    for master, name in found:
        if master in ("module", "input", "output", "wire", "assign") or \
                master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        cells[master] += 1
        if re.match(r"(BUF|HB|TIE)", master) or master.startswith("fake"):
            continue
        name = name.lstrip("\\").replace("\\", "")
        suffix = re.search(r"_ASAP7_75t_(\w+)$", master)
        thresholds[suffix.group(1) if suffix else "other"] += 1
        if not re.match(r"(DFF|SDF)", master):
            continue
        unit = re.match(r"(g_lane\[\d+\]|u_\w+)", name)
        units[re.sub(r"\d+", "*", unit.group(1)) if unit and unit.group(1).startswith("g_lane") else
              (unit.group(1) if unit else "top")] += 1

    total = sum(cells.values())
    buffers = sum(count for master, count in cells.items() if master.startswith(("BUF", "HB")))
    ties = sum(count for master, count in cells.items() if master.startswith("TIE"))
    macros = sum(count for master, count in cells.items() if master.startswith("fake"))
    logic = total - buffers - ties - macros
    flops = sum(count for master, count in cells.items() if re.match(r"(DFF|SDF)", master))
    print(f"cells {total}, logic cells {logic} (buffers {buffers}, ties {ties}, macros {macros} aside)")
    print(f"flops {flops}")
    for threshold in ("L", "R", "SL"):
        print(f"threshold {threshold:2} {thresholds[threshold]:7d}  {100 * thresholds[threshold] / logic:5.1f}%")
    for unit, count in sorted(units.items(), key=lambda item: -item[1]):
        if count:
            print(f"flops in {unit:22} {count:7d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
