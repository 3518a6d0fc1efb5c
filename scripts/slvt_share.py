#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a DEF."""

import argparse
import re
import sys
from collections import Counter


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    args = parser.parse_args()

    text = open(args.def_file).read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        sys.exit(f"slvt_share: no COMPONENTS section in {args.def_file}")

    # Count the cells with logic, by threshold
    thresholds = Counter()
    physical = 0
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", text[start:end], re.M):
        if master.startswith(("fake", "TAPCELL", "FILLER", "DECAP")):
            physical += 1
            continue
        suffix = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        if not suffix:
            sys.exit(f"slvt_share: no threshold in the cell name {master}")
        thresholds[suffix.group(1)] += 1
    total = sum(thresholds.values())
    if total == 0:
        sys.exit("slvt_share: no standard cells found")

    share = 100.0 * thresholds["SL"] / total
    print(f"slvt_share: {total} standard cells, {physical} macros, taps and fillers left out: "
          f"LVT {thresholds['L']}, RVT {thresholds['R']}, SLVT {thresholds['SL']}")
    print(f"slvt_share: SLVT {share:.1f}% of cells, at most {args.limit:.1f}%: {'met' if share <= args.limit else 'MISS'}")
    if share > args.limit:
        sys.exit(1)


if __name__ == "__main__":
    main()
