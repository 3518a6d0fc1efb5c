#!/usr/bin/env python3
"""Simulation models of the ASAP7 standard cells, from their Liberty functions."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import tempfile

GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["LVT", "RVT", "SLVT"]

# Yosys reads no statetable, so the clock gates are written here
CLOCK_GATE = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;

  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("output")
    args = parser.parse_args()

    libraries = []
    for threshold in THRESHOLDS:
        for group in GROUPS:
            pattern = re.compile(rf"asap7sc7p5t_{group}_{threshold}_{args.corner}_nldm_\d+\.lib(\.gz)?$")
            found = sorted(name for name in os.listdir(args.lib_dir) if pattern.match(name))
            if not found:
                sys.exit(f"cell_models: no {group} {threshold} library at {args.corner} in {args.lib_dir}")
            libraries.append(os.path.join(args.lib_dir, found[-1]))

    with tempfile.TemporaryDirectory() as scratch:
        # Unpack the libraries and collect the clock gate names
        plain = []
        clock_gates = []
        expected = set()
        for path in libraries:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as source:
                text = source.read()
            expected.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
            for cell in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M):
                window = text[cell.end():cell.end() + 400]
                if "clock_gating_integrated_cell" in window:
                    clock_gates.append(cell.group(1))
            target = os.path.join(scratch, os.path.basename(path).removesuffix(".gz"))
            with open(target, "w") as out:
                out.write(text)
            plain.append(target)
        print(f"cell_models: {len(plain)} libraries, {len(expected)} cells, {len(clock_gates)} clock gates")

        # Write the models of every cell that has a function
        models = os.path.join(scratch, "cells.v")
        commands = "".join(f"read_liberty -ignore_miss_func {path}; " for path in plain)
        commands += f"write_verilog -noattr {models}"
        result = subprocess.run(["yosys", "-q", "-p", commands], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"cell_models: yosys failed\n{result.stdout}{result.stderr}")
        with open(models) as source:
            text = source.read()

    written = set(re.findall(r"^module\s+(\w+)", text, re.M))
    for name in clock_gates:
        if name in written:
            sys.exit(f"cell_models: clock gate {name} already has a model")
        text += "\n" + CLOCK_GATE.format(name=name)
        written.add(name)

    # Every cell must have a model, apart from fillers, taps and decaps
    missing = sorted(name for name in expected - written
                     if not re.match(r"(TAPCELL|FILLER|DECAP)", name))
    if missing:
        print(f"cell_models: no model for {len(missing)} cells: {' '.join(missing[:20])}")

    with open(args.output, "w") as out:
        out.write(text)
    print(f"cell_models: wrote {len(written)} models to {args.output}")


if __name__ == "__main__":
    main()
