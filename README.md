# Pectolite-SDE

Pectolite-SDE is the packetized scan delivery engine of one scan channel of a
tester ASIC. It takes scan patterns from card memory on a 256-bit fill
stream, packs the stimulus into 16-word packets with sequence numbers and
CRC-32 for the streaming-scan networks of devices tested in parallel, sends
every packet to each site lane, and unpacks and compares each site's
responses against expected data and a mask, logging failures per site. It is
one flat block on ASAP7 with five site lanes and 19 SRAM macros, closed at
1.41 GHz in three modes (func_high, func_low and scan_shift) on one layout.

![Routed layout](runs/final.png)

## Status

The design is **not signed off**. The last whole sign-off run gives SIGNOFF
FAIL with 27 checks passing and one failing: static IR drop (13.6% on VDD and
10.2% on VSS against 3%, at the FIFO macros under the north edge). The
project's own clock check also misses two of the specification's clock
targets (insertion at SS, and the low pulse in func_high). Each miss stands in
[signoff/pending](signoff/pending) with its figure and cause.

Closed: the RTL (frozen at five lanes), the testbench with its twelve runs,
coverage and mutants, the constraints of all three modes, synthesis, scan,
floorplan, power grid, clock tree, routing with no router violation, timing
in every mode and corner with extracted parasitics, DRC and LVS as the
sign-off command judges them on ASAP7, equivalence of the routed netlist to
the RTL, gate-level simulation from random starts, the scan shift through all
16 chains and the four-state reset simulation.

Open: static IR drop, core clock insertion at SS, and the low pulse width in
func_high. Trial fixes for both, made in scratch builds, are recorded in
[runs/ir_drop.rst](runs/ir_drop.rst) and
[runs/clock_pulse.rst](runs/clock_pulse.rst) and are not in the flow yet. The design is flat, so the check of flat timing
across a hierarchy has nothing to judge.

All figures below come from commit `e54a1f2` (the layout of the second whole
sign-off run, recorded in [runs/signoff.rst](runs/signoff.rst) and
[runs/signoff.csv](runs/signoff.csv)), unless a row names another run. SRAM
timing and power rest on the typical-only macro views, so those figures are
estimates.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, F-high | 709.2 ps | setup slack +27.7 ps (SS), hold +12.1 ps (FF) | second whole sign-off |
| Core clock, F-low | 1063.8 ps | setup slack +66.6 ps (SS), hold +12.1 ps (FF) | second whole sign-off |
| Scan shift | 10 ns | setup +166.0 ps (SS), hold +12.1 ps (FF) | second whole sign-off |
| Site port budgets | 284 / 425 ps out, 320 / 480 ps in | met (slack and sdc checks pass) | second whole sign-off |
| Fill and ring budgets | 415 ps, 4 ns | met (slack and sdc checks pass) | second whole sign-off |
| Payload share per site | at least 937.5 words per 1000 cycles | 937.5 | testbench `+test=workload` |
| Slot to stimulus port | at most 12 cycles | 10 (assertion in the RTL) | every testbench run |
| Response port to fail flag | at most 12 cycles after alignment | 6 (assertion in the RTL) | every testbench run |
| Core clock pulses in a mode switch | at least 350 ps | 354.0 ps (zero-delay RTL and netlist) | `+test=mode_switch`, `make modeswitch-netlist` |
| Core clock skew | at most 60 ps | 57.3 ps at SS, 50.1 ps at TT, 47.7 ps at FF | `make clock-check` |
| Core clock insertion, mux included | at most 380 ps | **420.4 ps** at SS, 318.5 ps at TT, 264.1 ps at FF | `make clock-check` |
| Core clock pulse width at the pins | at least 350 ps | **327.6 ps** low at SS in func_high (328.1 TT, 330.6 FF), 504.0 ps in func_low | `make clock-check` |
| SLVT share | at most 35% of cells | 6.0% | `make slvt-share` |
| Starting utilization | 60% | 60% at the outline, 61.6% placed, 63.7% routed | outline script, `make check`, second whole sign-off |
| Outline | 1.2:1, keep-out 40 x 40 um at the southwest corner | die 266.4 x 222.8 um, keep-out empty | `make check` |
| Signal routing | M1 to M7 | top signal layer M7 | routing check |
| Static IR drop | at most 3% per rail | **13.6% VDD, 10.2% VSS** | second whole sign-off |
| Size | about 85,000 cells planned | 72,249 logic cells at five lanes | second whole sign-off |

## Using the repository

You need the machine's installed tools: the `signoff` command, which is the
project's sign-off, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD,
Verilator and KLayout, and the team's synthesis, layout, simulation and
equivalence tools. Which tool runs each step, and their versions, are listed
in [tools/README.rst](tools/README.rst).

The test command is:

```
signoff run signoff/pectolite_sde.toml --only lock,design,bench,mutants,coverage
```

CI (`.ci/run`) runs it, then the flow at full size through detailed routing
with the equivalence proof of the routed netlist (`make ci-flow`), early
sign-off on the placed design (`make ci-early`), and the floorplan and scan
check with its failing case (`make ci-floorplan`).

| Command | Result |
|---|---|
| `make synth` | Synthesized netlist in `build/pectolite_sde/synth.v` |
| `make place` | Placed design and timing at the slow corner |
| `make route` | Clock tree and routing |
| `make final` | Final DEF and GDS, and the layout picture |
| `make views` | GDS, LEF, the Liberty and plain SDC of each mode at each corner, netlist, SPEF and pin table, in `build/pectolite_sde/views` |
| `make check-views` | The plain SDC read without the sign-off files and timed against the constraints it comes from, and the LEF checks |
| `make check-views-case` | The LEF check on a bad abstract, which it must reject |
| `make checks` | Equivalence, reset, scan shift and mode switch simulations of the routed netlist, clock and SLVT checks |
| `make checks-cases` | Each of those checks on a bad input, where it must fail |
| `make hold-census` | Hold buffers of the routed layout by the kind of pin they pad, with their slack and clock skew |
| `make signoff` | Every stage from a clean checkout, the sign-off command and the checks above |

`build/` is a plain folder, or a link to a folder outside the checkout that
you make by hand.

## Documents

- [Specification](doc/specification.rst): the design, its clocking,
  floorplan and budgets.
- [Interface](doc/interface.rst): ports, registers, formats and the rules
  that the testbench checks.
- [Units](doc/units.rst): how the units share the work.
- [Integration notes](doc/integration.rst): what the chip must provide.
- [Design review](doc/design_review.rst): the review findings and what
  covers each.
- [Runs](runs/table.rst): the table of runs and a record of each that
  decided something.
