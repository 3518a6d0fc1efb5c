#!/usr/bin/env python3
"""Break the sign-off power run down by cell class, by unit and by register group.

Reads what the sign-off command's power check leaves behind:
  REPORT      report.json (its power figures)
  INSTANCES   power/instances.tsv (power of each instance, in watts)
  ACTIVITY    activity/activity.tcl (transitions per second and duty of each pin)
and the routed DEF, whose nets attribute each unnamed cell to the unit of the
named cells that it drives.  It prints reStructuredText tables.

Usage: power_breakdown.py REPORT INSTANCES ACTIVITY DEF [--groups N]
"""

import argparse
import collections
import json
import re
import sys

# Output pins of the cells in this design; every other pin is an input
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "rd_out", "rdata_out"}

REPAIR_PREFIXES = ("rebuffer", "split", "wire", "input", "output", "load", "remap", "max_", "fanout")


def read_activity(path):
    """Return {pin: (transitions per second, duty)} for register pins."""
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.rstrip("\n"))
            if not match:
                if line.startswith("set "):
                    sys.exit(f"power_breakdown: unparsed activity line: {line.strip()}")
                continue
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    return activity


def cell_class(name, cell):
    if cell.startswith("fake"):
        return "macros (Liberty)"
    if cell.startswith(("FILLER", "TAPCELL", "DECAP", "FILL")) or name.startswith(("FILLER", "TAP", "PHY_EDGE")):
        return "fill, taps, decaps"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("clkbuf") or name.startswith("clkload"):
        return "clock tree buffers"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "registers"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if name.startswith("_"):
        return "synthesized logic"
    return "named logic (muxes, synchronizers, clock mux)"


def unit_of(name):
    """The unit of a named instance: two levels, and three inside a site lane."""
    parts = re.sub(r"\[\d+\]", "[]", name).split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("g_lane"):
        if len(parts) > 3 and parts[2].startswith("u_"):
            return "lanes: " + parts[2]
        return "lanes: lane registers"
    if len(parts) > 2 and parts[1].startswith("u_"):
        return parts[0] + "." + parts[1]
    return parts[0]


def group_of(name):
    """The register group: the name without bit indices and without the cell suffix."""
    base = name.split("$")[0]
    base = re.sub(r"^g_lane\[\d+\]", "g_lane[*]", base)
    return re.sub(r"\[\d+\]", "", base)


def read_def(path):
    """Return ({instance: [output nets]}, {net: [(instance, pin)]}) from a DEF."""
    drives = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
            for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                if inst == "PIN":
                    continue
                inst = inst.replace("\\", "")
                if pin in OUTPUT_PINS:
                    drives[inst].append(current)
                else:
                    loads[current].append(inst)
    return drives, loads


def attribute(instances, drives, loads):
    """Unit of each unnamed cell: the unit that most of its nearest named loads belong to."""
    units = {}
    for name in instances:
        units[name] = unit_of(name)
    memo = {}

    def find(name, depth):
        if units.get(name):
            return units[name]
        if name in memo:
            return memo[name]
        if depth > 12:
            return None
        memo[name] = None
        votes = collections.Counter()
        for net in drives.get(name, []):
            for load in loads.get(net, []):
                unit = find(load, depth + 1)
                if unit:
                    votes[unit] += 1
        memo[name] = votes.most_common(1)[0][0] if votes else None
        return memo[name]

    sys.setrecursionlimit(100000)
    return {name: (units[name] or find(name, 0) or "ports and unattributed") for name in instances}


def table(header, rows):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(c).ljust(w) for c, w in zip(row, widths)))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("instances")
    parser.add_argument("activity")
    parser.add_argument("def_file")
    parser.add_argument("--groups", type=int, default=128, help="least flops in a listed register group")
    args = parser.parse_args()

    with open(args.report) as handle:
        report = json.load(handle)
    figures = report.get("figures", report)
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    missing = [key for key in keys if key not in figures]
    if missing:
        sys.exit(f"power_breakdown: report lacks {missing}")
    print("Sign-off figures\n")
    print(table(["figure", "value"], [[key, f"{figures[key]:.2f}"] for key in keys]))

    power = {}
    cells = {}
    with open(args.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("power_breakdown: instances.tsv has an unexpected header")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"power_breakdown: unparsed instance line: {line.strip()}")
            power[fields[0]] = [float(value) for value in fields[2:]]
            cells[fields[0]] = fields[1]
    activity = read_activity(args.activity)

    # Core clock: the forwarded core clock port toggles with the free-running core clock
    if "core_clk_out" not in activity:
        sys.exit("power_breakdown: no activity for core_clk_out")
    core = activity["core_clk_out"][0]
    print(f"\nCore clock transitions per second (core_clk_out): {core:.4g}\n")

    total = sum(values[3] for values in power.values())
    print(f"Instances: {len(power)}, their sum {total * 1e3:.2f} mW (the assumed macro power is not in it)\n")

    # By class
    by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, values in power.items():
        row = by_class[cell_class(name, cells[name])]
        row[0] += 1
        for i in range(4):
            row[i + 1] += values[i]
    rows = [[key, count, f"{i * 1e3:.2f}", f"{s * 1e3:.2f}", f"{l * 1e3:.3f}", f"{t * 1e3:.2f}", f"{100 * t / total:.1f}"]
            for key, (count, i, s, l, t) in sorted(by_class.items(), key=lambda item: -item[1][4])]
    print("By cell class (mW)\n")
    print(table(["class", "cells", "internal", "switching", "leakage", "total", "% of sum"], rows))

    # By unit
    drives, loads = read_def(args.def_file)
    units = attribute(power.keys(), drives, loads)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, values in power.items():
        kind = cell_class(name, cells[name])
        if kind == "fill, taps, decaps":
            continue
        if kind in ("clock tree buffers", "clock gates"):
            unit = "clock tree"
        else:
            unit = units[name]
        column = {"macros (Liberty)": "macros", "registers": "registers"}.get(kind, "logic and buffers")
        by_unit[unit][column] += values[3]
        by_unit[unit]["total"] += values[3]
    rows = [[unit, f"{row['macros'] * 1e3:.2f}", f"{row['registers'] * 1e3:.2f}",
             f"{row['logic and buffers'] * 1e3:.2f}", f"{row['total'] * 1e3:.2f}"]
            for unit, row in sorted(by_unit.items(), key=lambda item: -item[1]["total"]) if row["total"] > 5e-5]
    print("\nBy unit (mW); unnamed cells go to the unit of the named cells they drive\n")
    print(table(["unit", "macros", "registers", "logic and buffers", "total"], rows))

    # Macros: their Liberty power is an energy on each clock edge, whatever the enable
    clock_pins = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
    rows = []
    saving = 0.0
    for name in sorted(power):
        if not cells[name].startswith("fake"):
            continue
        pins = [(pin, enable) for pin, enable in clock_pins.items() if f"{name}.{pin}" in activity]
        if not pins:
            sys.exit(f"power_breakdown: no clock activity for macro {name}")
        rates = {pin: activity[f"{name}.{pin}"][0] for pin, _ in pins}
        for pin, enable in pins:
            if f"{name}.{enable}" not in activity:
                sys.exit(f"power_breakdown: no activity for {name}.{enable}")
            duty = activity[f"{name}.{enable}"][1]
            share = power[name][0] * rates[pin] / sum(rates.values())
            saving += share * (1.0 - duty)
            rows.append([name, pin, f"{rates[pin] / 2e6:.0f}", enable, f"{100 * duty:.1f}", f"{share * 1e3:.2f}",
                         f"{share * (1.0 - duty) * 1e3:.2f}"])
    print("\nMacros: internal power of each clock pin (split by clock rate), the share of time its enable is high,")
    print("and the internal power that a clock gated by that enable would not draw\n")
    print(table(["macro", "clock pin", "MHz", "enable", "enable high %", "internal mW", "gated saving mW"], rows))
    print(f"\nSum of the gated savings: {saving * 1e3:.2f} mW")

    # Register groups
    fill = activity.get("fill_clk", (0.0, 0.0))[0]
    groups = collections.defaultdict(list)
    for name in power:
        if cell_class(name, cells[name]) == "registers":
            groups[group_of(name)].append(name)
    rows = []
    for group, names in sorted(groups.items(), key=lambda item: -len(item[1])):
        if len(names) < args.groups:
            continue
        clock = []
        shares = []
        for name in names:
            clk = activity.get(name + ".CLK")
            out = activity.get(name + ".QN") or activity.get(name + ".Q")
            if clk is None or out is None:
                sys.exit(f"power_breakdown: no activity for {name}")
            clock.append(clk[0])
            shares.append(out[0])
        # A group on the fill clock is counted in fill clock cycles
        reference, domain = (fill, "fill") if fill and abs(max(clock) - fill) < 0.01 * fill else (core, "core")
        clock_share = max(clock) / reference
        group_power = sum(power[name][3] for name in names)
        rows.append([group, domain, len(names), f"{group_power * 1e3:.2f}", f"{100 * clock_share:.1f}",
                     f"{100 * max(shares) / reference:.1f}",
                     f"{100 * min(clock_share, sum(shares) / reference):.1f}"])
    print(f"\nRegister groups of {args.groups} flops or more: clock = share of the domain's cycles with a clock edge")
    print("at the flops; new value = share of the domain's cycles in which the group loads a new value, at least")
    print("(its busiest bit) and at most (its clock share, or all bits' changes summed, whichever is less)\n")
    print(table(["group", "domain", "flops", "mW", "clock %", "new value % at least", "at most"], rows))

if __name__ == "__main__":
    main()
