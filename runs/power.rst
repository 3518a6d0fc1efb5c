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
