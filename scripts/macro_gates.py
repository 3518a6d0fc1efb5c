#!/usr/bin/env python3
"""List the macro clock gates of a synthesized netlist, for the layout's gate ECO.

Reads the netlist synthesized from the RTL and prints one line for each
clock gate whose gated clock drives a macro clock pin:

    GATE GATE_CELL MACRO CLOCK_PIN ENABLE_PIN

It checks what the ECO relies on: the gate's clock output drives that macro
pin alone, its enable is the net on the macro's enable pin for that clock,
and its test enable is tied low. It stops with an error on anything else,
and when it finds no gate.

With --bypass OUT it also writes a copy of the netlist in which each gated
macro clock pin is joined to its gate's clock, for a proof that nothing but
those pins differs from the RTL without the gates.

Usage: macro_gates.py SYNTH_NETLIST [--bypass OUT] > GATES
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


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


def bypass(path, out, instances, pins_to_join):
    """Write the netlist with each (macro, clock pin) joined to the gate's clock net."""
    with open(path) as handle:
        text = handle.read()
    for macro, clock_pin, gated, clock in pins_to_join:
        pattern = re.compile(r"^\s*" + re.escape(instances[macro][0]) + r"\s+" + re.escape(escaped(macro))
                             + r"\s*\((.*?)\);", re.M | re.S)
        match = pattern.search(text)
        old = f".{clock_pin}({gated})"
        if not match or old not in match.group(0):
            sys.exit(f"macro_gates: cannot find {macro}/{clock_pin} on {gated}")
        text = text[:match.start()] + match.group(0).replace(old, f".{clock_pin}({clock})") + text[match.end():]
    with open(out, "w") as handle:
        handle.write(text)


def main():
    args = sys.argv[1:]
    out = None
    if len(args) == 3 and args[1] == "--bypass":
        out = args[2]
        args = args[:1]
    if len(args) != 1:
        sys.exit(__doc__)
    instances = read_instances(args[0])
    tie_low = {pins.get("L") for cell, pins in instances.values() if cell.startswith("TIELO")}
    readers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            readers.setdefault(net, []).append((name, pin))

    gates = 0
    joins = []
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
        joins.append((macro, clock_pin, pins["GCLK"], pins["CLK"]))
        gates += 1
    if gates == 0:
        sys.exit("macro_gates: no macro clock gate in the netlist")
    if out:
        bypass(args[0], out, instances, joins)


if __name__ == "__main__":
    main()
