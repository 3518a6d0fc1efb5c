#!/usr/bin/env python3
"""List the macro clock gates of a synthesized netlist, for the layout's gate ECO.

Reads the netlist synthesized from the RTL and prints one line for each
clock gate whose gated clock drives a macro clock pin:

    GATE GATE_CELL MACRO CLOCK_PIN ENABLE_PIN

It checks what the ECO relies on: the gate's clock output drives that macro
pin alone, its enable is the net on the macro's enable pin for that clock,
and its test enable is tied low. It stops with an error on anything else,
and when it finds no gate.

Usage: macro_gates.py SYNTH_NETLIST > GATES
"""

import re
import sys

# The enable pin of each macro clock pin
ENABLE_OF = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
MACRO_CELLS = ("fakeram", "fakeregfile")

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\(\s*$")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\),?\s*$")


def read_instances(path):
    """Return {name: (cell, {pin: net})} for every cell instance of the netlist."""
    instances = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = (match.group(2).lstrip("\\"), match.group(1), {})
                continue
            if line.strip() == ");":
                instances[current[0]] = (current[1], current[2])
                current = None
                continue
            match = PIN.match(line)
            if match:
                current[2][match.group(1)] = match.group(2).strip()
    return instances


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    instances = read_instances(sys.argv[1])
    tie_low = {pins.get("L") for cell, pins in instances.values() if cell.startswith("TIELO")}
    readers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            readers.setdefault(net, []).append((name, pin))

    gates = 0
    for name, (cell, pins) in sorted(instances.items()):
        if not cell.startswith("ICG"):
            continue
        loads = [(load, pin) for load, pin in readers.get(pins.get("GCLK"), []) if load != name]
        macros = [(load, pin) for load, pin in loads if instances[load][0].startswith(MACRO_CELLS)]
        if not macros:
            continue
        if len(loads) != 1:
            sys.exit(f"macro_gates: {name} drives {len(loads)} pins, not its macro pin alone")
        macro, clock_pin = macros[0]
        enable_pin = ENABLE_OF.get(clock_pin)
        if enable_pin is None:
            sys.exit(f"macro_gates: {name} drives {macro}/{clock_pin}, which is no known clock pin")
        if instances[macro][1].get(enable_pin) != pins.get("ENA"):
            sys.exit(f"macro_gates: the enable of {name} is not the net on {macro}/{enable_pin}")
        if pins.get("SE") not in tie_low and pins.get("SE") not in ("1'b0", "1'h0"):
            sys.exit(f"macro_gates: the test enable of {name} is not tied low")
        print(name, cell, macro, clock_pin, enable_pin)
        gates += 1
    if gates == 0:
        sys.exit("macro_gates: no macro clock gate in the netlist")


if __name__ == "__main__":
    main()
