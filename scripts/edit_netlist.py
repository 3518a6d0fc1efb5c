#!/usr/bin/env python3
"""Apply the edits of a test case to a copy of a flat Verilog netlist."""

import argparse
import re
import sys

# Cell function swaps that keep the pin names
SWAPS = [("AND", "OR"), ("NAND", "NOR"), ("AOI", "OAI"), ("AO", "OA"), ("XNOR", "XOR"), ("BUF", "INV")]


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def find_instance(text, name):
    pattern = re.compile(r"^\s*(\w+)\s+" + re.escape(escaped(name)) + r"\s*\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"edit_netlist: no instance {name}")
    return match


def pin_net(match, pin):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(2))
    if not found:
        sys.exit(f"edit_netlist: no pin {pin} on {match.group(0).split()[1]}")
    return found


def set_pin(text, match, pin, net):
    found = pin_net(match, pin)
    start = match.start(2) + found.start(1)
    end = match.start(2) + found.end(1)
    return text[:start] + net + text[end:]


def swapped(master):
    for first, second in SWAPS:
        if master.startswith(first):
            return second + master[len(first):]
        if master.startswith(second):
            return first + master[len(second):]
    sys.exit(f"edit_netlist: no function swap for {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("case")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()
    edits = 0
    for line in open(args.case):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        operation, instance = words[0], words[1]
        match = find_instance(text, instance)

        # Change the function of the gate that drives a pin
        if operation == "swap_driver":
            net = pin_net(match, words[2]).group(1).strip()
            drivers = [m for m in re.finditer(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
                       if re.search(r"\.(Y|QN|CON|SN)\(" + re.escape(net) + r"\)", m.group(3))]
            if len(drivers) != 1:
                sys.exit(f"edit_netlist: {len(drivers)} drivers of {net}")
            driver = drivers[0]
            master = swapped(driver.group(1))
            text = text[:driver.start(1)] + master + text[driver.end(1):]
            print(f"edit_netlist: {driver.group(2)} ({driver.group(1)}) on {net} is now {master}")

        # Feed a flop from its own output, so that no reset or data reaches it
        elif operation == "feed_back":
            net = pin_net(match, "QN").group(1).strip()
            text = set_pin(text, match, "D", net)
            print(f"edit_netlist: {instance} D now reads its own QN ({net})")

        # Leave a pin open
        elif operation == "open_pin":
            text = set_pin(text, match, words[2], "")
            print(f"edit_netlist: {instance}/{words[2]} is now open")

        else:
            sys.exit(f"edit_netlist: unknown edit {operation}")
        edits += 1

    if edits == 0:
        sys.exit(f"edit_netlist: {args.case} holds no edit")
    with open(args.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
