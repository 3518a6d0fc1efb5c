# Pectolite-SDE

Pectolite-SDE is the packetized scan delivery engine of one scan channel of a
tester ASIC. It takes scan patterns from card memory on a 256-bit fill
stream, packs the stimulus into 16-word packets with sequence numbers and
CRC-32 for the streaming-scan networks of devices tested in parallel, sends
every packet to each site lane, and unpacks and compares each site's
responses against expected data and a mask, logging failures per site. It is
one flat block on ASAP7 with five site lanes and 19 SRAM macros, closed at
1.41 GHz in three modes (func_high, func_low and scan_shift) on one layout.

<img src="runs/final.png" alt="Layout of release 1.3, which is release 1.2's" width="360">

## Release 1.3 and status

Release 1.3 is commit `02753ed`, built by `make signoff` from a clean checkout
beside the project's lock folder. It keeps release 1.2's layout: its final
DEF is byte for byte the one that release 1.2's flow builds, so every
layout figure is release 1.2's.
It corrects what the hand-off says about the clocks
([runs/clock_latency.rst](runs/clock_latency.rst)):

- The insertion figure's basis is stated: `make clock-check` judges the
  latest late arrival with the mode's 5% late derate on cells and nets,
  387.2 ps at SS in F-high, as before. Without derate, as information, it is
  368.8 ps (`make clock-check-basis`).
- The integration notes give the block's clock latency from every clock pin
  to its registers and macro clock pins, earliest, mean and latest, at SS,
  TT and FF, with and without derates (`make clock-latency`), and say that a
  chip's tree balances against the mean without derate.
- The scan_shift hand-off constraints count the scan port budgets from the
  core registers, as sign-off does: the sessions that write and check the
  views read the kit's SEQ Liberty with the held-open clock gate mended
  (`scripts/timer_liberty.tcl`), where the kit's own passed no rising edge
  through a clock gate whose enable is held at 1 (Pectolite-SDE design
  review, finding S7). `make check-views` passes on every mode and corner,
  and fails on constraints written against the old reference (`make
  check-views-reference-case`).
- The scripted clock trunk, which the release never built, left the flow
  (commit `9fcb632` holds it).

The sign-off command gives **SIGNOFF PASS** on it (28 passed), and
`signoff run --release` gives SIGNOFF PASS as well
([runs/release.rst](runs/release.rst)). The project's equivalence, reset,
scan shift and mode switch simulations and the SLVT share pass. The design
is nevertheless **not signed off**, because the project's clock check still
misses the insertion delay at SS and the 350 ps low pulse of the core clock,
with release 1.1's figures. Both stand in [signoff/pending](signoff/pending).

### Release 1.2

Release 1.2 (commit `9fcb632`) is release 1.1's layout with the four FIFO
write clocks and the clocks of the first response expected and mask
buffers gated by their own enables, which cuts the power on the testbench's
workload from 181.42 to 168.58 mW (7.1%), within the power goal of 168.7 mW.
What changed since release 1.1 (specification, section Power; the
measurement and trials in [runs/power.rst](runs/power.rst)):

- The sign-off power check was split by class, unit, macro and register
  group (`scripts/power_breakdown.py`). The macros' Liberty models draw 87.4
  mW of release 1.1's 181.4 mW, almost all on clock edges whatever their
  enables.
- Gating all 23 macro clock pins would save 60.5 mW, but every trial layout
  that did so moved the clock figures past release 1.1's: a gate costs 11 to
  19 ps at its macro pin, and a new placement or a rerouted tree net moves
  the whole tree. Only the six pins that have room for a gate are gated,
  and the other 47.6 mW wait for a tree with room at the macros.
- The layout is built from a base netlist synthesized with the release 1.1
  wrappers (`rtl/base/`), which is release 1.1's netlist byte for byte, and
  a gate stage after routing adds the gates by ECO behind their macro pins'
  leaf buffers (`flow/macro_gates.tcl`). The routed netlist is proved equal
  to the RTL, and the RTL equal to release 1.1's apart from the six gated
  pins (`make equivalence-release`).

| Power at TT, workload (mW) | Release 1.1 | Release 1.2 |
|---|---|---|
| Macros, Liberty | 87.42 | 74.55 |
| Macros, assumed 2.5 mW each | 47.50 | 47.50 |
| Registers | 26.37 | 26.38 |
| Clock tree buffers | 9.97 | 9.91 |
| Clock gates | 0.20 | 0.26 |
| Hold buffers | 0.92 | 0.97 |
| Other logic | 9.04 | 9.03 |
| Total | 181.42 | 168.58 |

### What is closed and open

Closed: the RTL at five lanes (frozen, changed only for the macro clock
gates), the testbench with its twelve runs (locked), coverage and mutants
(as in release 1.1), the constraints of all three modes read alike by the
flow, the checks and sign-off, synthesis, scan with 16 chains, floorplan,
power grid and static IR drop, clock tree skew, routing, timing in every mode
and corner, DRC and LVS as the sign-off command judges them on ASAP7,
equivalence of the routed netlist to the RTL, gate-level simulation, the scan
shift through every chain, the four-state reset simulation, the mode switch
on the routed netlist, the SLVT share, the power goal, the hand-off views
with the scan_shift port reference of sign-off, and the clock latency table
of the integration notes.

Open: core clock insertion at SS (387.2 ps against 380 ps as the late
arrival with the 5% late derate, 368.8 ps without derate; 363.6 to 399.2 ps
over the closure and release runs with the tree builder's tree, 414.8 to
431.1 ps with the scripted trunk, about 397 ps counted for the second trunk)
and the core clock low pulse (348.4, 346.0 and 345.2 ps at SS, TT and FF
against 350 ps; [runs/clock_pulse.rst](runs/clock_pulse.rst)), after four
attempts. The 17 ungated macro clock pins (47.6 mW on the workload) wait for
a tree that leaves room for a gate's delay. Global route still ends one
track over on one gcell edge, which the detailed router clears. One mutant
survives that can change an output only in a case the interface leaves free
([runs/mutants.rst](runs/mutants.rst)), and one testbench case can take only
one branch ([runs/testbench.rst](runs/testbench.rst)). The hand-off views
are resolved on the flow's parasitics and sign-off on its own extraction,
so their reference registers differ by about 2.5 ps of mean arrival in
every mode; with sign-off's parasitics the view session takes sign-off's
pins. The Liberty models' clock tree path arcs lie about 30 ps below the
latest core clock register, which was not traced; the integration notes say
to balance against their latency table. The design is flat, so the check
of flat timing across a hierarchy has nothing to judge.

All figures below come from the release run of commit `02753ed` on release
1.2's layout, which gives release 1.2's figures, unless a row names another
run. SRAM timing and power rest on the typical-only macro
views, so those figures are estimates.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, F-high | 709.2 ps | setup slack +56.4 ps (SS), hold +12.1 ps (FF) | sign-off |
| Core clock, F-low | 1063.8 ps | setup slack +56.4 ps (SS), hold +12.1 ps (FF) | sign-off |
| Scan shift | 10 ns | setup +230.9 ps (SS), hold +12.1 ps (FF) | sign-off |
| Site port budgets | 284 / 425 ps out, 320 / 480 ps in | met; port register skew 6.1 ps at SS | sign-off slack, sdc and clocks |
| Fill and ring budgets | 415 ps, 4 ns | met | sign-off slack and sdc |
| Payload share per site | at least 937.5 words per 1000 cycles | 937.5 | testbench `+test=workload` |
| Slot to stimulus port | at most 12 cycles | 10 (assertion in the RTL) | every testbench run |
| Response port to fail flag | at most 12 cycles after alignment | 6 (assertion in the RTL) | every testbench run |
| Core clock pulses in a mode switch | at least 350 ps | 354.0 ps (zero-delay RTL and netlist) | `+test=mode_switch`, `make modeswitch-netlist` |
| Core clock skew | at most 60 ps | 23.9 ps at SS, 20.9 ps at TT, 22.6 ps at FF | `make clock-check` |
| Core clock insertion, mux included, judged as the latest late arrival with the mode's 5% late derate | at most 380 ps | **387.2 ps** at SS (387.8 ps in F-low), 293.5 ps at TT, 246.0 ps at FF; without derate, information only: 368.8 (369.4), 279.5 (280.2) and 234.3 (235.2) ps | `make clock-check`, `make clock-check-basis` |
| Core clock pulse width at the pins | at least 350 ps | **348.4 ps** low at SS in F-high (**346.0** TT, **345.2** FF), high at least 351.6 ps, over 519 ps in F-low | `make clock-check` |
| SLVT share | at most 35% of cells | 10.9% | `make slvt-share` |
| Starting utilization | 60% | 60% at the outline, 61.8% placed | `make check` |
| Outline | 1.2:1, keep-out 40 x 40 um at the southwest corner | die 266.436 x 222.750 um (59,349 um2, goal at most 59,350), keep-out empty | sign-off goals, `make check` |
| Signal routing | M1 to M7 | top signal layer M7, 0 router violations; global route 1 track over | sign-off routing, flow log |
| Static IR drop | at most 3% per rail | 1.64% VDD, 1.61% VSS at single feed points 43.2 um apart | sign-off ir |
| Power | release 1.2 goal at most 168.7 mW, at least 5% below release 1.1 | 168.58 mW at TT under the workload (181.42 mW in release 1.1) | sign-off power and goals |
| Size | about 85,000 cells planned | 72,189 cells at five lanes, buffers and ties aside; 6,676 hold buffers besides | sign-off size, `make hold-census` |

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
sign-off on the placed design (`make ci-early`), the floorplan, scan and
abstract checks with their failing cases (`make ci-floorplan`), and the
dispatcher proof (`make retry-proof`). On a clean clone of `92e13e8` with
an empty `HOME` it passed all six steps in 22 minutes 37 seconds on the
15-core machine of release 1.3's run ([runs/release.rst](runs/release.rst),
Release 1.3). Earlier it passed in about 20 minutes on one machine and in 39
minutes, over its 30-minute aim, on a slower one at the same thread count
(Repeat on a new machine).

| Command | Result |
|---|---|
| `make synth` | Synthesized netlist in `build/pectolite_sde/synth.v` |
| `make place` | Placed design and timing at the slow corner |
| `make route` | Clock tree and routing of the base netlist |
| `make gates` | The macro clock gates added to the routed layout by ECO |
| `make final` | Final DEF and GDS, and the layout picture |
| `make views` | GDS, LEF, the Liberty and plain SDC of each mode at each corner, netlist, SPEF and pin table, in `build/pectolite_sde/views` |
| `make check-views` | The plain SDC read without the sign-off files and timed against the constraints it comes from, and the LEF checks |
| `make check-views-case` | The LEF check on a bad abstract, which it must reject |
| `make check-views-reference-case` | The constraint check on scan_shift constraints written against the old scan reference, which it must fail |
| `make clock-latency` | Clock latency from every clock pin to its registers and macro pins, with and without derates, in `build/pectolite_sde/clock_latency` |
| `make clock-check-basis` | The clock check's figures with the modes' derates and without them, side by side |
| `make checks` | Equivalence, reset, scan shift and mode switch simulations of the routed netlist, clock and SLVT checks |
| `make checks-cases` | Each of those checks on a bad input, where it must fail |
| `make clock-check-cts` | The clock check on the tree stage, from estimated wires |
| `make retry-proof` | Proof that the dispatcher's stimulus stage never reads an entry again |
| `make equivalence-release` | Proof that the RTL equals release 1.1's RTL apart from the gated macro clock pins |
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
