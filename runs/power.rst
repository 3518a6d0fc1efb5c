Power
=====

This record holds the power measurement of release 1.1, from which the
power plan of the specification (section Power) is derived, and the
measurements of the layouts built from that plan.

Release 1.1 measurement
-----------------------

What was run
~~~~~~~~~~~~

Main at ``c698151`` builds the layout of release 1.1 (``2a4799b``): since
that commit only documents, run records and ``signoff/pending`` changed, and
every stage stamp of the release 1.1 build (``build/pectolite_sde/*.stamp``,
the hashes of each stage's inputs) was checked against the files of
``c698151`` with ``sha256sum -c`` and matched. The sign-off command's power
check was then run on that build, with a folder of its own:

.. code-block:: text

   signoff run signoff/pectolite_sde.toml --only power --out OUT
   # PASS  power  7 of 7 items passed, 368 s; power_mw=181.42

The check simulates the testbench's ``+test=workload`` run on the final
netlist (8,147 core cycles, 5,850 ns), annotates every pin's activity,
reads the TT parasitics that it extracts, and computes power at TT. Its
figures, in mW:

======================  =======
Figure                  mW
======================  =======
power_mw                181.42
internal_power_mw       114.92
switching_power_mw      16.35
leakage_power_mw        2.65
clock_power_mw          10.20
sequential_power_mw     26.37
combinational_power_mw  9.93
macro_power_mw          134.92
======================  =======

``macro_power_mw`` is the 19 macros' Liberty power (87.42 mW) plus the
specification's 2.5 mW assumed for each macro (47.50 mW). The internal,
switching and leakage figures sum to 133.92 mW, which is every instance's
Liberty power without the assumed 47.50 mW.

The tables below are condensed from what ``scripts/power_breakdown.py``
printed from the check's ``report.json``, ``power/instances.tsv`` and
``activity/activity.tcl`` and the release's routed DEF (names put in words,
and a few groups of one kind summed into one row):

.. code-block:: text

   python3 scripts/power_breakdown.py OUT/report.json OUT/power/instances.tsv \
     OUT/activity/activity.tcl OUT/layout/final.def --groups 128

The script stops with an error on a report without the power figures, an
instance table with another header or a short line, an activity line it
cannot read and a register without activity. Given a copy of the instance
table whose last column was renamed, it stopped with "instances.tsv has an
unexpected header" and exit status 1.

By cell class
~~~~~~~~~~~~~

Classes by instance name and cell: ``clkbuf*`` are the tree builder's
buffers, ``hold*`` the hold repair's, ``rebuffer*``, ``split*``, ``wire*``,
``input*``, ``output*``, ``load*`` and ``remap*`` the other repairs', and
cells named ``_N_`` come from synthesis. Power in mW, without the assumed
macro power:

============================  =======  ========  =========  =======  =====  =====
Class                         Cells    Internal  Switching  Leakage  Total  Share
============================  =======  ========  =========  =======  =====  =====
Macros (Liberty)              19       84.12     0.85       2.449    87.42  65.3%
Registers                     30,627   24.06     2.29       0.019    26.37  19.7%
Clock tree buffers            1,974    3.27      6.62       0.079    9.97   7.4%
Synthesized logic             40,928   1.91      3.53       0.065    5.51   4.1%
Repair buffers                8,853    0.66      2.78       0.034    3.48   2.6%
Hold buffers                  6,421    0.70      0.23       0.001    0.92   0.7%
Clock gates                   174      0.18      0.02       0.006    0.20   0.2%
Muxes, synchronizers, other   384      0.02      0.03       0.000    0.05   0.0%
Fill, taps, decaps            135,119  0.00      0.00       0.000    0.00   0.0%
============================  =======  ========  =========  =======  =====  =====

Of the clock tree buffers' 9.97 mW, 7.63 mW is in the 1,574 leaf buffers.
Leakage is 2.65 mW in all, of which 2.45 mW is the macros' own Liberty
leakage and 0.20 mW the standard cells'.

By unit
~~~~~~~

Named cells go to their unit. A cell that synthesis or repair named goes to
the unit that most of the named cells it drives (through other such cells)
belong to. Clock buffers and clock gates are counted as the clock tree.
Units under 0.2 mW are left out. Power in mW, without the assumed macro
power:

=============================  ======  =========  =================  =====
Unit                           Macros  Registers  Logic and buffers  Total
=============================  ======  =========  =================  =====
Lanes: fail logs               19.37   0.00       0.05               19.42
Schedule tables                16.01   1.23       0.45               17.68
Response buffers               15.61   0.22       0.38               16.22
Lanes: lane registers          0.00    11.22      2.07               13.29
Clock tree                     0.00    0.00       10.17              10.17
Stimulus buffers               7.79    0.03       0.24               8.06
Fill FIFO macro 3              7.16    0.00       0.07               7.23
Fill FIFO macro 0              7.17    0.00       0.06               7.22
Fill FIFO macro 2              7.15    0.00       0.06               7.21
Fill FIFO macro 1              7.15    0.00       0.06               7.21
Lanes: inverse networks        0.00    3.22       1.73               4.95
Forward network                0.00    2.25       0.61               2.86
Lanes: deframers               0.00    1.17       1.53               2.70
Lanes: alignment FIFOs         0.00    1.87       0.77               2.64
Window                         0.00    0.96       0.23               1.19
Lanes: fail log control        0.00    0.93       0.01               0.94
Framer                         0.00    0.32       0.53               0.85
Response control               0.00    0.74       0.08               0.82
Dispatch                       0.00    0.57       0.11               0.68
Fill write                     0.00    0.29       0.30               0.58
Sequencer                      0.00    0.35       0.04               0.38
Ports and unattributed         0.00    0.00       0.33               0.33
Lanes: compare                 0.00    0.22       0.08               0.31
FIFO tags                      0.00    0.26       0.01               0.28
Rotator                        0.00    0.17       0.09               0.26
Configuration registers        0.00    0.21       0.01               0.21
=============================  ======  =========  =================  =====

Macros
~~~~~~

Every macro's Liberty model charges 1.345 pJ on each rising and each falling
edge of each clock pin, whatever its enable, and almost nothing on its other
pins. A clock pin therefore draws 3.75 mW at the core clock and 3.23 mW at
the fill clock, enabled or not. The enables are high for much less of the
workload. The last column is the internal power that a clock gated by the
pin's own enable would not draw, the power times the share of time that the
enable is low:

=====================  =====  ======  =========  =========  ===========
Macros                 Clock  Enable  Enable     Internal   Gated
                       pin            high       mW each    saving mW
=====================  =====  ======  =========  =========  ===========
Fail logs (5)          clk    ce_in   0.0%       3.75       18.73
Response buffers (4)   clk    ce_in   37.2%      3.75       9.41
Stimulus buffers (2)   clk    ce_in   37.2%      3.75       4.70
Response schedule (2)  clk    ce_in   40.5%      3.75       4.46
Stimulus schedule (2)  clk    ce_in   38.0%      3.75       4.65
Fill FIFO (4)          rclk   ren_in  31.0%      3.75       10.37
Fill FIFO (4)          wclk   wen_in  36.5%      3.23       8.19
All (19 macros)                                             60.50
=====================  =====  ======  =========  =========  ===========

The fail logs are never accessed in the workload, since no site fails.

Register groups
~~~~~~~~~~~~~~~

A group is a register name without its bit and entry indices, over the five
lanes. The clock share is the share of the core cycles in which the group's
flops see a clock edge (the lane pipeline gate, the lane FIFO entry gates and
the dispatch stage gates already gate most of them). A group loads a new
value in a cycle when any of its bits changes: at least as often as its
busiest bit changes, and at most as often as its clock runs or all its bits'
changes summed, whichever is less. The fill write data is on the fill clock
behind its capture gate, so its shares are of core cycles.

==========================================  =====  ====  ======  =========  =========
Group                                       Flops  mW    Clock   New value  New value
                                                                 at least   at most
==========================================  =====  ====  ======  =========  =========
Lane FIFO entries (``u_fifo.entry_word``)   10400  1.75  1.3%    0.6%       1.3%
Lane entry settings                         1760   1.98  40.3%   12.4%      40.3%
Lane frame settings                         1760   2.05  40.3%   12.4%      40.3%
Inverse network first settings              1120   1.33  40.3%   12.4%      40.3%
Lane care                                   960    1.03  40.3%   9.7%       40.3%
Lane expected                               960    1.14  40.3%   10.6%      40.3%
Lane info                                   900    0.67  40.3%   20.1%      40.3%
Fail log write data                         640    0.45  40.3%   20.1%      40.3%
Forward network settings, middle            512    0.61  40.3%   12.8%      40.3%
Inverse network second settings             480    0.60  40.3%   12.4%      40.3%
Forward network settings, high              480    0.58  40.3%   14.1%      40.3%
Schedule advance copy                       448    0.75  100.0%  0.0%       0.4%
Forward network settings, low               384    0.48  40.3%   12.7%      40.3%
Window entries                              384    0.75  100.0%  9.9%       100.0%
Response settings                           352    0.41  40.2%   12.4%      40.2%
Stimulus settings                           352    0.41  40.3%   14.1%      40.3%
Lane release head                           325    0.43  40.3%   10.5%      40.3%
Lane entry and frame care, expected (4)     1280   1.42  40.3%   9.7%       40.3%
Lane receive data                           320    0.78  100.0%  10.5%      100.0%
Lane transmit data                          320    0.65  100.0%  10.4%      100.0%
Compare fail bits                           320    0.22  40.3%   0.0%       0.0%
Deframer frame word                         320    0.42  40.3%   10.5%      40.3%
Inverse network words (3)                   960    1.29  40.3%   10.4%      40.3%
Forward network mask delay                  320    0.29  40.3%   8.3%       40.3%
Dispatch stage data (3)                     768    0.32  9.4 to  1.3 to     9.4 to
                                                         12.6%   4.0%       12.6%
Fill write data                             256    0.24  31.4%   9.6%       31.4%
FIFO tags (fill clock)                      192    0.26  100.0%  0.2%       23.0%
Lane receive packet counts                  160    0.29  100.0%  1.3%       12.4%
Deframer CRC                                160    0.36  100.0%  10.4%      100.0%
Deframer packet count                       160    0.27  100.0%  1.3%       12.4%
Deframer frame packet count                 160    0.11  40.3%   1.3%       12.4%
Fail counts                                 160    0.28  100.0%  0.0%       0.0%
==========================================  =====  ====  ======  =========  =========

The same run with ``--groups 1`` lists every group. Of the flops whose clock
runs in every cycle, 2,250 in 186 groups load a new value in at most a
quarter of the cycles. They draw 3.62 mW, and gating each group by its load
condition would save at most 3.44 mW. The largest is the schedule advance
copy (448 flops, 0.75 mW, loaded only on schedule writes); the next are the
lanes' counters (fail, packet, owed and idle counts, 80 to 160 flops over
five lanes, 0.13 to 0.29 mW each).

Hold buffers
~~~~~~~~~~~~

The 6,421 hold buffers draw 0.92 mW. ``make hold-census`` on the release
1.1 layout (``hold_census.rpt``, func_high at SS and FF, with the layout's
own parasitics) puts 2,215 of them on pins whose slack without them would be
0 or more. Those draw about 0.32 mW by their count. The rest pad functional
D pins across 20 to 25 ps of leaf-to-leaf skew (3,802 cells in all, 550
pins short without them) and the fail log and FIFO macros' data pins, whose
Liberty hold time is 50 ps (1,180 and 502 cells).

Trial layouts
-------------

Before the plan was fixed, layouts with clock gates on all 23 macro clock
pins were built outside the release flow, each with the whole flow at 8
threads, and judged by the project's clock check at every mode and corner
(SS, TT and FF, from the flow's extracted parasitics). They show where a
gate on a macro clock fits. Their scripts were scratch edits of the flow and
are not in the repository, so only trial 8, which is the release flow, can
be built again from it; the figures of trials 1 to 7 stand as recorded. Flow
slack is the flow's own report after the routed repair, in ps.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Trial
     - Insertion SS
     - Low pulse SS / TT / FF
     - Skew SS
     - Setup SS, hold FF
     - Latest pin
   * - Release 1.1, for reference
     - 387.2
     - 348.4 / 346.0 / 345.2
     - 24.3
     - 37.5, 12.5
     - dispatch stage register
   * - 1: gates in synthesis, placed freely
     - 393.5
     - 349.7 / - / -
     - 27.0
     - 24.2, 10.5
     - lane 0 pipeline register
   * - 2: as 1, gates held beside their macro pins through global placement
     - 407.9
     - 349.6 / 342.8 / 341.3
     - 41.9
     - 13.5, 12.5
     - response control register
   * - 3: release 1.1's routed layout, each gate (``ICGx2``) in place of
       the pin's leaf buffer, tree nets above it routed again
     - 424.8
     - high pulse 343.3 at SS
     - 61.4
     - 43.3, 10.5
     - ``u_exp1`` macro pin
   * - 3b: as 3 with ``ICGx8DC``
     - 390.9
     - 348.4 / 344.7 / 344.0
     - 27.6
     - 24.7, 12.5
     - ``u_exp1`` macro pin
   * - 3c: as 3b, the rerouted tree nets held to M6 and M7
     - 390.4
     - 348.4 / 345.2 / 344.4
     - 27.1
     - 23.9, 12.5
     - sequencer register
   * - 4: as 3b, gate clocked one tree level higher
     - 437.4
     - 340.0 / 331.5 / 331.6
     - 93.9
     - 2.0, 10.3
     - lane 3 fail log pin
   * - 5: as 3b, gates added after the tree and before global route
     - 393.1
     - 348.5 / 345.1 / 344.2
     - 29.0
     - 33.1, 12.7
     - lane 3 inverse network register
   * - 6: release 1.1's placement, gates added before the tree
     - 403.7
     - 349.8 / 346.4 / 345.7
     - 31.6
     - 20.1, 12.6
     - ``u_tsched0`` macro pin
   * - 7: release 1.1's routed layout, each gate (``ICGx8DC``) behind the
       pin's leaf buffer, no tree net routed again
     - 398.8
     - 348.4 / 346.0 / 345.2
     - 35.4
     - 41.5, 12.5
     - ``u_tsched1`` macro pin

Trials 1 and 2 show the tree moving with the placement. In trials 3 to 5
every tree net that was routed again came out slower than the tree
builder's own route, which was laid on the free M6 and M7 tracks before the
signal nets. In trial 7 no register moved and every pulse stayed, but each
core macro pin arrived later by the gate's delay:

=====================  ===========  ===========  ==============
Macro clock pin        Release 1.1  Trial 7      Change
=====================  ===========  ===========  ==============
``u_exp0``             362.9        381.5        +18.6
``u_mask0``            363.9        383.3        +19.4
FIFO 1 and 2 read      375.6-376.7  388.1-388.3  +11.4 to +12.7
``u_rsched1``          375.7        388.5        +12.8
Stimulus buffers       376.4        389.3-389.7  +12.9 to +13.3
``u_tsched0``          377.1        389.8        +12.7
Fail logs              378.2-383.4  391.0-396.4  +12.5 to +14.0
FIFO 3 and 0 read      378.4-381.9  391.1-395.5  +12.7 to +13.6
``u_rsched0``          381.2        394.7        +13.5
Response, second half  382.1-383.3  395.5-396.2  +12.9 to +13.4
``u_tsched1``          385.5        398.8        +13.3
=====================  ===========  ===========  ==============

Only ``u_exp0`` and ``u_mask0`` stay within the 387.2 ps of the latest
register. The gate's delay from the leaf net to a 25 fF macro pin is about
29 ps at SS for ``ICGx8DC``, the fastest gate of the library at that load;
weaker gates took 2 to 16 ps more in a timer run on trial 3b.

A further trial took all 23 gates out of the gated netlist before
placement. Its placement differed from release 1.1's by a median of 26 um
a cell, because synthesis of the gated RTL numbers and maps the cells
differently. A base netlist synthesized with the release 1.1 wrappers is
byte for byte release 1.1's netlist, and the flow builds from it a routed
layout whose DEF equals release 1.1's.

Trial 8 is the plan's layout: release 1.1's routed layout with gates
behind the leaf buffers of the four FIFO write clocks and of ``u_exp0`` and
``u_mask0`` only. Its clock check equals release 1.1's except the skew,
which is 23.9, 20.9 and 22.6 ps at SS, TT and FF against 24.3, 21.9 and
23.1 ps. ``u_exp0`` and ``u_mask0`` arrive at 381.6 and 383.0 ps at SS,
284.9 and 286.2 ps at TT and 233.3 and 234.6 ps at FF. The four FIFO write
clocks arrive 19 to 20 ps later than in release 1.1 (286.3 to 287.9 ps at
SS), which widens the fill clock's spread from 6.5 to 21.7 ps at SS and from
9.3 to 17.5 ps at FF. The flow's slack after the routed repair is 39.9 ps
of setup at SS in func_high (37.5 in release 1.1) and 12.5 ps of hold at FF
(12.5). The sign-off command's power check on trial 8 gives 168.58 mW:

=========================  ============  ============  ======
Class                      Release 1.1   Trial 8       Change
=========================  ============  ============  ======
Macros (Liberty)           87.42         74.55         -12.87
Registers                  26.37         26.38         +0.01
Clock tree buffers         9.97          9.91          -0.06
Hold buffers (cells)       0.92 (6,421)  0.97 (6,676)  +0.05
Clock gates (cells)        0.20 (174)    0.26 (180)    +0.06
Other logic                9.04          9.03          -0.01
Total with assumed macros  181.42        168.58        -12.84
=========================  ============  ============  ======

The gated pins are charged at their gated rate: the check's activity gives
``u_exp0`` and ``u_mask0`` a clock of 525 MHz against the core clock's
1,393 MHz. The six ``ICGx8DC`` gates draw 8.8 to 10.6 uW each.

Release 1.2
-----------

The release run of commit ``9fcb632`` (``make signoff`` from a clean
checkout) built trial 8's layout again, byte for byte in its power figures:
168.58 mW, with the power goal of 168.7 mW met (Release sign-off runs,
section Release 1.2). Against release 1.1, by the same split:

=====================================  ===========  ===========  ======
Figure (mW)                            Release 1.1  Release 1.2  Change
=====================================  ===========  ===========  ======
``power_mw``                           181.42       168.58       -12.84
``internal_power_mw``                  114.92       102.10       -12.82
``switching_power_mw``                 16.35        16.33        -0.02
``leakage_power_mw``                   2.65         2.65         0.00
``clock_power_mw``                     10.20        10.19        -0.01
``sequential_power_mw``                26.37        26.38        0.00
``combinational_power_mw``             9.93         9.98         +0.04
``macro_power_mw``                     134.92       122.05       -12.87
Six gated macros (Liberty)             36.44        23.57        -12.87
=====================================  ===========  ===========  ======

Checks of the new steps, each seen to fail on a bad input:

- ``scripts/macro_gates.py`` on release 1.1's synthesized netlist, which has
  no macro clock gate, stopped with "no macro clock gate in the netlist" and
  exit status 1.
- The base netlist's hash check, given a hash file of zeros, stopped with
  "The base netlist differs from release 1.1's" and exit status 1.
- ``make equivalence-release`` proves the synthesized netlist, with the six
  gated pins joined back to their gates' clocks, EQUIVALENT to a reference
  of release 1.1's RTL. The same proof on the netlist without the join
  stopped NOT-EQUIVALENT (exit 1), with exactly the six gated macro clock
  pins as the points that differ. Those six points are left unproved by
  equivalence: the gate there is the change itself, and its effect on the
  macro rests on the refinement argument of the specification (section
  Power) and on the testbench, which passes on the RTL and on the routed
  netlist.
