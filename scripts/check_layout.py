#!/usr/bin/env python3
"""Floorplan and scan checks of a placed layout."""

import argparse
import os
import re
import sys
from collections import defaultdict

MACRO_MASTERS = ("fakeregfile_", "fakeram")
ALLOWED_ORIENTATIONS = {"N": "R0", "FN": "MY"}
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


def read_lef_sizes(paths):
    """Size and pin directions of each master in the LEF files."""
    sizes = {}
    outputs = defaultdict(set)
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "SIZE" and master:
                    sizes[master] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1] == "OUTPUT":
                    outputs[master].add(pin)
    return sizes, outputs


def read_def(path):
    """The parts of a DEF file that the checks need."""
    with open(path) as handle:
        text = handle.read()
    layout = {"units": 1000, "rows": [], "components": {}, "pins": {}, "nets": {},
              "special_shapes": [], "wires": []}
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        layout["units"] = int(match.group(1))
    units = layout["units"]
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    layout["die"] = tuple(int(value) / units for value in match.groups())

    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        width = int(count_x) * int(step_x) / units
        layout["rows"].append((int(x) / units, int(y) / units, int(x) / units + width, site))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          entry, re.S)
        if match:
            name, master, _, x, y, orientation = match.groups()
            layout["components"][name] = (master, int(x) / units, int(y) / units, orientation)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                layout["components"][match.group(1)] = (match.group(2), None, None, None)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            if name:
                layout["pins"][name.group(1)] = (
                    (int(place.group(1)) / units, int(place.group(2)) / units) if place else None,
                    layer.group(1) if layer else None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";\n"):
            match = re.match(r"\s*-\s+(\S+)", entry)
            if not match:
                continue
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
            layout["nets"][match.group(1)] = connections
            for layer, rest in re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+([^N+;]*)", entry):
                points = [(int(x) / units, int(y) / units)
                          for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)", rest)]
                layout["wires"].append((match.group(1), layer, points))

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section:
        for layer, width, rest in re.findall(r"(?:ROUTED|NEW)\s+(M\d|Pad)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+([^N;]*)",
                                             section.group(1)):
            points = [(int(x) / units, int(y) / units)
                      for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", rest.replace("*", "0"))]
            layout["special_shapes"].append((layer, int(width) / units / 2, points))
    return layout


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--keepout", type=float, default=40.0)
    parser.add_argument("--utilization", type=float, default=0.60)
    parser.add_argument("--growth", type=float, default=0.15,
                        help="share by which placement may raise the utilization")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            failures.append(message)

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, name) for name in os.listdir(platform)
            if name.startswith(("asap7sc7p5t_28_", "fakeram", "fakeregfile"))]
    sizes, outputs = read_lef_sizes(lefs)
    print(f"Reading {args.def_file}")
    layout = read_def(args.def_file)

    # Core and keep-out
    core_x = min(row[0] for row in layout["rows"])
    core_y = min(row[1] for row in layout["rows"])
    core_x2 = max(row[2] for row in layout["rows"])
    row_height = 0.27
    core_y2 = max(row[1] for row in layout["rows"]) + row_height
    keepout = (core_x, core_y, core_x + args.keepout, core_y + args.keepout)
    core_width = core_x2 - core_x
    core_height = core_y2 - core_y
    print(f"Core {core_width:.2f} x {core_height:.2f} um at ({core_x:.2f}, {core_y:.2f})")

    print("Outline")
    check(abs(core_width / core_height - 1.2) < 0.02, f"aspect ratio {core_width / core_height:.3f} is 1.2")
    cell_area = macro_area = 0.0
    for name, (master, x, y, orientation) in layout["components"].items():
        width, height = sizes.get(master, (0.0, 0.0))
        if master.startswith(MACRO_MASTERS):
            macro_area += width * height
        elif not master.startswith(("FILLER", "DECAP")):
            cell_area += width * height
    free_area = core_width * core_height - args.keepout * args.keepout
    utilization = (cell_area + macro_area) / free_area
    limit = args.utilization * (1 + args.growth)
    check(utilization <= limit,
          f"utilization {100 * utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2) "
          f"within {100 * limit:.1f}%")

    print("Keep-out")
    rows_in = [row for row in layout["rows"]
               if overlaps((row[0], row[1], row[2], row[1] + row_height), keepout)]
    check(not rows_in, f"no rows in the keep-out ({len(rows_in)} found)")
    cells_in = []
    for name, (master, x, y, orientation) in layout["components"].items():
        if x is None:
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps((x, y, x + width, y + height), keepout):
            cells_in.append(name)
    check(not cells_in, f"no cells or macros in the keep-out ({len(cells_in)} found"
          + (f", such as {cells_in[0]})" if cells_in else ")"))
    wires_in = set()
    for net, layer, points in layout["wires"]:
        for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
            if overlaps((min(x1, x2), min(y1, y2), max(x1, x2) + 1e-3, max(y1, y2) + 1e-3), keepout):
                wires_in.add(net)
    check(not wires_in, f"no signal wires in the keep-out ({len(wires_in)} nets)")
    straps_in = 0
    for layer, half_width, points in layout["special_shapes"]:
        for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
            box = (min(x1, x2) - half_width, min(y1, y2) - half_width,
                   max(x1, x2) + half_width, max(y1, y2) + half_width)
            if overlaps(box, keepout):
                straps_in += 1
    check(straps_in == 0, f"no power straps or rails in the keep-out ({straps_in} shapes)")

    print("Pins")
    die = layout["die"]
    edges = {"west": [], "east": [], "north": [], "south": []}
    for name, (place, layer) in layout["pins"].items():
        if name in ("VDD", "VSS") or place is None:
            continue
        x, y = place
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        edges[min(distances, key=distances.get)].append((name, x, y))
    rules = [("west", r"site_"), ("north", r"fill_t"),
             ("east", r"ring_(in|out)_|scan_(mode|en|in|out)|\w+_rst_n|core_clk_sel"),
             ("south", r"pll_a_clk|pll_b_clk|fill_clk$|ring_clk$|scan_clk|core_clk_out")]
    for edge, pattern in rules:
        wrong = [name for side, pins in edges.items() if side != edge
                 for name, x, y in pins if re.match(pattern, name)]
        count = sum(1 for name, x, y in edges[edge] if re.match(pattern, name))
        check(count > 0 and not wrong, f"{count} pins matching {pattern} on the {edge} edge"
              + (f", {len(wrong)} elsewhere such as {wrong[0]}" if wrong else ""))
    clock_pins = [(x, y) for name, x, y in edges["south"]]
    beside = all(keepout[2] <= x <= keepout[2] + 20 for x, y in clock_pins)
    check(bool(clock_pins) and beside, "clock pins within 20 um east of the keep-out")
    in_keepout_span = [name for name, (place, layer) in layout["pins"].items()
                       if place and ((place[0] < keepout[2] and place[1] <= die[1] + 0.1)
                                     or (place[1] < keepout[3] and place[0] <= die[0] + 0.1))]
    check(not in_keepout_span, "no pins along the keep-out")

    print("Macros")
    macros = {name: entry for name, entry in layout["components"].items()
              if entry[0].startswith(MACRO_MASTERS)}
    turned = [f"{name} {entry[3]}" for name, entry in macros.items()
              if entry[3] not in ALLOWED_ORIENTATIONS]
    check(bool(macros) and not turned, f"{len(macros)} macros all R0 or MY"
          + (f", {len(turned)} not, such as {turned[0]}" if turned else ""))
    outside = []
    off_grid = []
    for name, (master, x, y, orientation) in macros.items():
        width, height = sizes.get(master, (0.0, 0.0))
        if x is None or x < core_x - 1e-3 or y < core_y - 1e-3 \
                or x + width > core_x2 + 1e-3 or y + height > core_y2 + 1e-3:
            outside.append(name)
        elif abs(round(y / 0.048) * 0.048 - y) > 1e-3:
            off_grid.append(name)
    check(bool(macros) and not outside, f"every macro inside the core"
          + (f", {len(outside)} not, such as {outside[0]}" if outside else ""))
    check(bool(macros) and not off_grid, f"every macro on the M4 track grid of its pins in y"
          + (f", {len(off_grid)} not, such as {off_grid[0]}" if off_grid else ""))

    print("Routing layers")
    config = open(args.config).read()
    match = re.search(r"^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)", config, re.M)
    check(match is not None and match.group(1) == "M7", "MAX_ROUTING_LAYER is M7")
    high = {net for net, layer, points in layout["wires"] if LAYER_ORDER.index(layer) > 6}
    high |= {name for name, (place, layer) in layout["pins"].items()
             if layer and layer in LAYER_ORDER and LAYER_ORDER.index(layer) > 6
             and name not in ("VDD", "VSS")}
    check(not high, f"no signal wires or pins above M7 ({len(high)} found)")

    print("Scan chains")
    pins_of_net = layout["nets"]
    net_of_pin = {}
    for net, connections in pins_of_net.items():
        for instance, pin in connections:
            net_of_pin[(instance, pin)] = net
    flops = {name for name, entry in layout["components"].items() if entry[0].startswith("SDFH")}
    def is_buffer(instance):
        return instance != "PIN" and re.match(r"(BUF|HB|INV)", layout["components"][instance][0])

    def next_load(net, seen):
        """The scan flop that a net feeds through SI, past any buffers."""
        nets = [net]
        visited = set()
        while nets:
            net = nets.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for instance, pin in pins_of_net.get(net, []):
                if pin == "SI" and instance in flops and instance not in seen:
                    return instance, None
                if pin == "A" and is_buffer(instance):
                    nets.append(net_of_pin.get((instance, "Y")))
        return None, visited

    chains = []
    for index in range(args.chains):
        net = net_of_pin.get(("PIN", f"scan_in[{index}]"))
        chain = []
        seen = set()
        while True:
            flop, reached = next_load(net, seen)
            if flop is None:
                break
            chain.append(flop)
            seen.add(flop)
            net = net_of_pin.get((flop, "QN"))
        ends_at_port = any(instance == "PIN" and pin == f"scan_out[{index}]"
                           for reached_net in (reached or ()) for instance, pin in pins_of_net.get(reached_net, []))
        chains.append((chain, ends_at_port))
    stitched = [chain for chain, ends in chains if chain and ends]
    check(len(stitched) == args.chains, f"{len(stitched)} of {args.chains} chains run from scan_in to scan_out")
    on_chains = sum(len(chain) for chain, ends in chains)
    check(flops and on_chains == len(flops), f"{on_chains} of {len(flops)} scan flops are on a chain")
    if stitched:
        # Trace each flop's clock back through gates, buffers and inverters
        driver_of_net = {}
        for net, connections in pins_of_net.items():
            for instance, pin in connections:
                if instance != "PIN" and pin in outputs.get(layout["components"][instance][0], ()):
                    driver_of_net[net] = instance

        def clock_root(flop):
            net = net_of_pin.get((flop, "CLK"))
            for _ in range(32):
                instance = driver_of_net.get(net)
                if instance is None:
                    return net
                master = layout["components"][instance][0]
                if master.startswith("ICG"):
                    net = net_of_pin.get((instance, "CLK"))
                elif re.match(r"(BUF|INV|HB)", master):
                    net = net_of_pin.get((instance, "A"))
                else:
                    return net
            return net

        lengths = [len(chain) for chain in stitched]
        domain_sizes = defaultdict(int)
        roots = {flop: clock_root(flop) for flop in flops}
        counts = defaultdict(int)
        for root in roots.values():
            counts[root] += 1
        largest = max(counts, key=counts.get)
        for flop, root in roots.items():
            domain_sizes[largest if flop.startswith("u_clock_mux.") else root] += 1
        given = {root: 1 for root in domain_sizes}
        for _ in range(args.chains - len(given)):
            root = max(given, key=lambda name: domain_sizes[name] / given[name])
            given[root] += 1
        best = max(-(-domain_sizes[root] // given[root]) for root in given)
        check(max(lengths) <= best + 1,
              f"chain lengths {min(lengths)} to {max(lengths)}, longest at most {best + 1} "
              f"for {len(domain_sizes)} clock domains")
        last_stages = [chain[-1] for chain in stitched if re.search(r"stage1\b", chain[-1])]
        check(not last_stages, "no chain ends on a synchronizer's first stage")

        mixed = []
        for chain in stitched:
            roots = {clock_root(flop) for flop in chain if not flop.startswith("u_clock_mux.")}
            if len(roots) > 1:
                mixed.append(chain[0])
        check(not mixed, f"every chain within one clock domain ({len(mixed)} mixed)")

    if failures:
        print(f"check_layout: {len(failures)} failed")
        return 1
    print("check_layout: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
