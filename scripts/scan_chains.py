#!/usr/bin/env python3
"""Trace the scan chains of a flat netlist from scan_in to scan_out."""

import argparse
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)


def normal(net):
    return net.strip().lstrip("\\").strip()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--include", required=True, help="SystemVerilog include with the chain table")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    body = text[text.index(");", text.index("module ")) + 2:]

    # Index the loads of every net
    loads = defaultdict(list)
    cells = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("module", "assign"):
            continue
        name = normal(name)
        connections = {pin: normal(net) for pin, net in PIN.findall(pins)}
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if net:
                loads[net].append((name, pin))
    aliases = defaultdict(list)
    for left, right in ASSIGN.findall(body):
        aliases[normal(right)].append(normal(left))
    print(f"scan_chains: {len(cells)} cells read")

    # Follow one net through buffers and inverters to the next scan input or a scan output
    def follow(net, inverted, depth=0):
        found = []
        if depth > 64:
            return found
        for alias in aliases.get(net, []):
            if alias.startswith("scan_out["):
                found.append(("port", alias, inverted))
            else:
                found += follow(alias, inverted, depth + 1)
        if net.startswith("scan_out["):
            found.append(("port", net, inverted))
        for name, pin in loads.get(net, []):
            master, connections = cells[name]
            if pin == "SI" and master.startswith("SDF"):
                found.append(("flop", name, inverted))
            elif pin == "A" and re.match(r"(BUF|HB|INV)", master) and "Y" in connections:
                found += follow(connections["Y"], inverted ^ master.startswith("INV"), depth + 1)
        return found

    lengths = []
    inverts = []
    failed = False
    with open(args.report, "w") as report:
        for chain in range(args.chains):
            net = f"scan_in[{chain}]"
            inverted = False
            members = []
            seen = set()
            while True:
                found = follow(net, inverted)
                if len(found) != 1:
                    where = members[-1] if members else net
                    print(f"scan_chains: chain {chain} has {len(found)} successors after {where}")
                    failed = True
                    break
                kind, name, inverted = found[0]
                if kind == "port":
                    if name != f"scan_out[{chain}]":
                        print(f"scan_chains: chain {chain} ends at {name}")
                        failed = True
                    break
                if name in seen:
                    print(f"scan_chains: chain {chain} loops at {name}")
                    failed = True
                    break
                seen.add(name)
                members.append(name)
                # QN inverts the stored bit
                inverted = not inverted
                net = cells[name][1].get("QN", "")
            lengths.append(len(members))
            inverts.append(int(inverted))
            report.write(f"chain {chain:2d} {len(members):5d} flops {'inverting' if inverted else 'non-inverting'}"
                         f" first {members[0] if members else '-'} last {members[-1] if members else '-'}\n")
            print(f"scan_chains: chain {chain:2d}: {len(members)} flops, "
                  f"{'inverting' if inverted else 'non-inverting'}")

    scan_flops = sum(1 for master, _ in cells.values() if master.startswith("SDF"))
    print(f"scan_chains: {sum(lengths)} of {scan_flops} scan flops are on the chains")
    if sum(lengths) != scan_flops:
        print("scan_chains: some scan flops are on no chain")
        failed = True

    with open(args.include, "w") as out:
        out.write(f"localparam int CHAIN_COUNT = {args.chains};\n")
        out.write(f"localparam int CHAIN_LENGTH [{args.chains}] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"localparam bit CHAIN_INVERTS [{args.chains}] = '{{{', '.join(map(str, inverts))}}};\n")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
