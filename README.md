# Pectolite-SDE

Pectolite-SDE is the packetized scan delivery engine of one scan channel of a
tester ASIC. It takes scan patterns from card memory on a 256-bit fill
stream, packs the stimulus into 16-word packets with sequence numbers and
CRC-32 for the streaming-scan networks of devices tested in parallel, sends
every packet to each site lane, and unpacks and compares each site's
responses against expected data and a mask, logging failures per site. It is
one flat block on ASAP7 with five site lanes and 19 SRAM macros, closed at
1.41 GHz in three modes (func_high, func_low and scan_shift) on one layout.

<img src="runs/final.png" alt="Layout of release 1.5" width="360">

## Release 1.5 and status

Release 1.5 is commit `ba95634`, built by `make signoff` from a clean
checkout beside the project's lock folder. It keeps release 1.4's RTL and
lays it out again, because release 1.4's layout made every core clock figure
worse than release 1.3's, against the specification's rule that a macro
clock gate must not do so ([runs/clock_bar.rst](runs/clock_bar.rst)):

- The layout is built from the netlist of the RTL, so the tree builder
  balances the six macro clock gates with the registers. Release 1.4 hung
  them on the tree after routing, and the gate of the first response mask
  buffer made that pin the latest at 404.9 ps.
- After the tree, each tree wire of over 20 ps at SS gets a repeater
  halfway along it, and on the routed layout a scripted ECO resizes six
  clock cells (`flow/clock_eco.txt`), so that the clock's fall lags its rise
  by nearly as much at every pin.
- The clock check also judges each figure against release 1.3's
  (`scripts/clock_bar.txt`), and it fails on release 1.4's layout. On
  release 1.5 every figure meets that bar: insertion 382.0 ps at SS (bar
  387.2 ps), skew 42.8 ps, low pulses 349.0, 346.3 and 345.5 ps and high
  pulses 352.1, 358.6 and 359.3 ps at SS, TT and FF.

The sign-off command gives **SIGNOFF PASS** on it, with setup slack +35.5 ps,
hold slack +12.2 ps and 168.52 mW on the workload against the 168.7 mW goal,
and `signoff run --release` gives SIGNOFF PASS as well
([runs/release.rst](runs/release.rst)). The project's equivalence, reset,
scan shift and mode switch simulations and the SLVT share pass. The design
is nevertheless **not signed off**, because the project's clock check still
misses the 380 ps insertion delay at SS (382.0 ps) and the 350 ps low pulse
of the core clock at every corner. Both items stand in
[signoff/pending](signoff/pending).

Release 1.4 (`dffb6a7`) mended seven faults of release 1.3's RTL
([runs/design_faults.rst](runs/design_faults.rst)). Release 1.3
(`02753ed`) corrected the hand-off clock figures and the scan_shift view
constraints on release 1.2's layout, and release 1.2 (`9fcb632`) gated six
macro clock pins and cut the workload power from 181.42 to 168.58 mW. The
records are in [runs/release.rst](runs/release.rst) and
[runs/power.rst](runs/power.rst). Releases 1.2 to 1.4 built their layout
from a base netlist without the gates (`rtl/base`) and added the gates after
routing (`flow/macro_gates.tcl`). Those files stay in the tree, outside the
build and CI, and run at commit `dffb6a7`.

### What is closed and open

Closed: the RTL at five lanes with the seven mends, the testbench with its
twelve runs, coverage and mutants, the constraints of all three modes read
alike by the flow, the checks and sign-off, synthesis, scan with 16 chains,
floorplan, power grid and static IR drop, clock tree skew, the clock
figures against release 1.3's, routing, timing in every mode and corner,
DRC and LVS as the sign-off command judges them on ASAP7, equivalence of the
routed netlist to the RTL, gate-level simulation, the scan shift through
every chain, the four-state reset simulation, the mode switch on the routed
netlist, the SLVT share, the power goal, the forwarded clock's lead, the
hand-off views, and the clock latency table of the integration notes.

Open: core clock insertion at SS (382.0 ps against 380 ps as the late
arrival with the 5% late derate, 363.8 ps without derate; 363.6 to
404.9 ps over the closure and release runs with the tree builder's tree,
414.8 to 431.1 ps with the scripted trunk) and the core clock low pulse
(349.0, 346.3 and 345.5 ps at SS, TT and FF against 350 ps;
[runs/clock_pulse.rst](runs/clock_pulse.rst),
[runs/clock_bar.rst](runs/clock_bar.rst)). The pulses clear release 1.3's
bar by only 0.1 to 0.6 ps, and the clock ECO names cells of this tree, so
a change above it stops that stage until its list is made again. The 17
ungated macro clock pins (47.6 mW on the workload in release 1.2) wait for
a tree that leaves room for a gate's delay. Global route ends with no
gcell edge over. Four mutants
survive that cannot change an output, or only in a case that the interface
leaves free ([runs/mutants.rst](runs/mutants.rst)), and one testbench case
can take only one branch ([runs/testbench.rst](runs/testbench.rst)). The
response side of the payload figure is not measured in Verilator, whose
lane queues mix their lanes ([runs/testbench.rst](runs/testbench.rst)). The
hand-off views are resolved on the flow's parasitics and sign-off on its
own extraction, so their reference registers differ slightly in every mode.
The Liberty models' clock tree path arcs lie below the latest core clock
pin, which was not traced; the integration notes say to balance against
their latency table. `make equivalence-release` proves release 1.2's claim
against release 1.1's RTL and runs at `02753ed`; the mended RTL differs
from release 1.1 by design. The design is flat, so the check of flat timing
across a hierarchy has nothing to judge.

All figures below come from the build of commit `ba95634`, whose final DEF
(SHA-256 `de514d6b...e477`) the clean release run rebuilt byte for byte
from the development build, unless a row names another run. SRAM timing
and power rest on the typical-only macro views, so those figures are
estimates.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, F-high | 709.2 ps | setup slack +35.5 ps (SS), hold +12.2 ps (FF) | sign-off |
| Core clock, F-low | 1063.8 ps | setup slack +58.9 ps (SS), hold +12.2 ps (FF) | sign-off |
| Scan shift | 10 ns | setup +266.3 ps (SS), hold +12.2 ps (FF) | sign-off |
| Site port budgets | 284 / 425 ps out, 320 / 480 ps in | met; port register skew 15.7 ps at SS | sign-off slack, sdc and clocks |
| Fill and ring budgets | 415 ps, 4 ns | met | sign-off slack and sdc |
| Forwarded clock lead over the mean register arrival | at least half the mean arrival | 245.9 ps at SS (limit 166.6), 187.7 ps at TT, 156.9 ps at FF | `make clock-check` |
| Payload share per site | at least 937.5 words per 1000 cycles | 937.5, and 937.5 in F-low at a round trip of 64 | testbench `+test=workload`, `+test=f_low` |
| Slot to stimulus port | at most 12 cycles | 10 (assertion in the RTL) | every testbench run |
| Response port to fail flag | at most 12 cycles after alignment | 6 (assertion in the RTL) | every testbench run |
| Core clock pulses in a mode switch | at least 350 ps | 354.0 ps (zero-delay RTL and netlist) | `+test=mode_switch`, `make modeswitch-netlist` |
| Core clock skew | at most 60 ps | 42.8 ps at SS, 36.0 ps at TT, 32.8 ps at FF | `make clock-check` |
| Core clock insertion, mux included, judged as the latest late arrival with the mode's 5% late derate | at most 380 ps | **382.0 ps** at SS (380.9 ps in F-low), 291.5 ps at TT, 244.5 ps at FF; without derate, information only: 363.8 (362.8), 277.6 (277.1) and 232.8 (232.8) ps | `make clock-check`, `make clock-check-basis` |
| Core clock pulse width at the pins | at least 350 ps | **349.0 ps** low at SS in F-high (**346.3** TT, **345.5** FF), high at least 352.1 ps, over 523 ps in F-low | `make clock-check` |
| Core clock figures against release 1.3's | none worse (specification, Power, Where a gate fits) | all 18 bars met, by 0.1 to 6.9 ps | `make clock-check` |
| SLVT share | at most 35% of cells | 8.2% | `make slvt-share` |
| Starting utilization | 60% | 60% at the outline, 61.9% placed | `make check` |
| Outline | 1.2:1, keep-out 40 x 40 um at the southwest corner | die 266.436 x 222.750 um (59,349 um2, goal at most 59,350), keep-out empty | sign-off goals, `make check` |
| Signal routing | M1 to M7 | top signal layer M7, 0 router violations; global route 0 over | sign-off routing, flow log |
| Static IR drop | at most 3% per rail | 1.75% VDD, 1.61% VSS at single feed points 43.2 um apart | sign-off ir |
| Power | release 1.2 goal at most 168.7 mW, at least 5% below release 1.1 | 168.52 mW at TT under the workload (181.42 mW in release 1.1) | sign-off power and goals |
| Size | about 85,000 cells planned | 72,971 cells at five lanes, buffers and ties aside; 6,360 hold buffers besides | sign-off size, `make hold-census` |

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
dispatcher proof (`make retry-proof`). On a clean clone of `f20cf28` with
an empty `HOME` it passed all six steps in 24 minutes 43 seconds on the
15-core machine of release 1.5's run, beside that release's `signoff run
--release` ([runs/release.rst](runs/release.rst), Release 1.5). Earlier it
passed in 20 to 22 minutes on machines of the same kind and in 39 minutes,
over its 30-minute aim, on a slower one at the same thread count (Repeat on
a new machine).

| Command | Result |
|---|---|
| `make synth` | Synthesized netlist in `build/pectolite_sde/synth.v` |
| `make place` | Placed design and timing at the slow corner |
| `make route` | Clock tree and routing |
| `make clock-eco` | The clock tree cells of `flow/clock_eco.txt` resized on the routed layout |
| `make final` | Final DEF and GDS, and the layout picture |
| `make views` | GDS, LEF, the Liberty and plain SDC of each mode at each corner, netlist, SPEF and pin table, in `build/pectolite_sde/views` |
| `make check-views` | The plain SDC read without the sign-off files and timed against the constraints it comes from, and the LEF checks |
| `make check-views-case` | The LEF check on a bad abstract, which it must reject |
| `make check-views-reference-case` | The constraint check on scan_shift constraints written against the old scan reference, which it must fail |
| `make clock-latency` | Clock latency from every clock pin to its registers and macro pins, with and without derates, in `build/pectolite_sde/clock_latency` |
| `make clock-check-basis` | The clock check's figures with the modes' derates and without them, side by side |
| `make checks` | Equivalence, reset, scan shift and mode switch simulations of the routed netlist, clock and SLVT checks |
| `make checks-cases` | Each of those checks on a bad input, where it must fail, the clock check with a macro clock gate hung after the tree among them |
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
