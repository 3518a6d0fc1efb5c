#!/usr/bin/env python3
"""Checks of the block's LEF abstract against its layout."""

import argparse
import re
import sys
from collections import defaultdict

SUPPLY_PINS = ("VDD", "VSS")
TOLERANCE = 0.001


def read_def(path):
    """Die, core origin and pin names of a DEF, read up to its pins."""
    layout = {"units": 1000, "rows": [], "pins": set()}
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                layout["units"] = int(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [int(value) / layout["units"] for value in re.findall(r"-?\d+", line)]
                layout["die"] = tuple(numbers[:4])
            elif words[0] == "ROW":
                layout["rows"].append((int(words[3]) / layout["units"], int(words[4]) / layout["units"]))
            elif words[0] == "PINS":
                in_pins = True
            elif words[0] == "END" and words[1:2] == ["PINS"]:
                break
            elif in_pins and words[0] == "-":
                layout["pins"].add(words[1])
    return layout


def read_lef(path):
    """Macro name, size, pin shapes and obstructions of a LEF abstract."""
    abstract = {"name": None, "size": None, "pins": defaultdict(list), "obstructions": defaultdict(list)}
    pin = layer = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                abstract["name"] = words[1]
            elif words[0] == "SIZE":
                abstract["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1:
                in_obstruction = False
            elif words[0] == "END" and pin and words[1] == pin:
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obstruction:
                    abstract["obstructions"][layer].append(box)
                elif pin:
                    abstract["pins"][pin].append((layer, box))
    return abstract


def overlaps(box, other):
    return (box[0] < other[2] - TOLERANCE and other[0] < box[2] - TOLERANCE
            and box[1] < other[3] - TOLERANCE and other[1] < box[3] - TOLERANCE)


def union_area(boxes, window):
    """Area of the union of the boxes within the window."""
    clipped = [(max(b[0], window[0]), max(b[1], window[1]), min(b[2], window[2]), min(b[3], window[3]))
               for b in boxes]
    clipped = [b for b in clipped if b[0] < b[2] and b[1] < b[3]]
    xs = sorted({value for b in clipped for value in (b[0], b[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in clipped if b[0] <= left and b[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--keepout", type=float, default=40.0)
    parser.add_argument("--layers", nargs="+", default=[f"M{index}" for index in range(1, 10)],
                        help="layers that the block uses, each to be obstructed outside the keep-out")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            failures.append(message)

    print(f"Reading {args.def_file}")
    layout = read_def(args.def_file)
    print(f"Reading {args.lef}")
    abstract = read_lef(args.lef)
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    core_x = min(row[0] for row in layout["rows"])
    core_y = min(row[1] for row in layout["rows"])
    keepout = (core_x, core_y, core_x + args.keepout, core_y + args.keepout)
    print(f"Die {width:.3f} x {height:.3f} um, keep-out ({keepout[0]:.2f}, {keepout[1]:.2f}) "
          f"to ({keepout[2]:.2f}, {keepout[3]:.2f})")

    print("Outline and pins")
    size = abstract["size"] or (0.0, 0.0)
    check(abs(size[0] - width) < TOLERANCE and abs(size[1] - height) < TOLERANCE,
          f"SIZE {size[0]:.3f} BY {size[1]:.3f} is the die")
    missing = sorted(layout["pins"] - set(abstract["pins"]))
    check(layout["pins"] and not missing,
          f"every pin of the layout in the abstract ({len(layout['pins'])} pins, {len(missing)} missing"
          + (f", first {missing[0]})" if missing else ")"))
    off_edge = []
    for pin, shapes in abstract["pins"].items():
        if pin in SUPPLY_PINS:
            continue
        on_edge = any(box[0] <= TOLERANCE or box[1] <= TOLERANCE or box[2] >= width - TOLERANCE
                      or box[3] >= height - TOLERANCE for _, box in shapes)
        if not on_edge:
            off_edge.append(pin)
    check(not off_edge, f"every signal pin on a die edge ({len(off_edge)} off"
          + (f", first {sorted(off_edge)[0]})" if off_edge else ")"))
    for pin in SUPPLY_PINS:
        layers = sorted({layer for layer, _ in abstract["pins"].get(pin, [])})
        check(layers == ["M9"], f"{pin} pins on M9 ({', '.join(layers) or 'none'})")

    print("Keep-out")
    inside = sorted({layer for layer, boxes in abstract["obstructions"].items()
                     for box in boxes if overlaps(box, keepout)})
    check(not inside, f"no obstruction in the keep-out on any layer ({', '.join(inside) or 'none'})")
    pins_inside = sorted(pin for pin, shapes in abstract["pins"].items()
                         if any(overlaps(box, keepout) for _, box in shapes))
    check(not pins_inside, f"no pin in the keep-out ({', '.join(pins_inside[:3]) or 'none'})")

    print("Obstruction")
    free_corner = (die[0], die[1], keepout[2], keepout[3])
    rest = width * height - (free_corner[2] - free_corner[0]) * (free_corner[3] - free_corner[1])
    for layer in args.layers:
        covered = union_area(abstract["obstructions"].get(layer, []), die)
        check(covered >= rest - 0.01, f"{layer} obstructed outside the keep-out corner "
              f"({covered:.1f} of {rest:.1f} um2)")

    if failures:
        print(f"check_lef: FAIL, {len(failures)} checks failed")
        sys.exit(1)
    print("check_lef: PASS")


if __name__ == "__main__":
    main()
