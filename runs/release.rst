Release sign-off runs
=====================

Release 1.5
-----------

Release 1.5 is the layout that ``make signoff`` built from a clean checkout
of commit ``ba95634``, cloned beside the project's lock folder, with
``build/`` empty and the flow at eight threads, on the 15-core machine of
2026-12-27. It lays release 1.4's RTL out again from the RTL's own netlist,
with repeaters on two tree wires and six clock cells resized by ECO
(Release 1.5 clock tree). Its final DEF (SHA-256 ``de514d6b...e477``) is
byte for byte the one that the development build of the same inputs made
earlier that day. The target took 83 minutes. The later commits change
documents, ``signoff/pending``, the pin table, the layout pictures (the
release build's own) and these records.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 400 s
   PASS  slack        66 of 66 items passed, 652 s
   PASS  coverage     3 of 3 items passed, 872 s
   PASS  bench        19 of 19 items passed, 903 s
   PASS  power        7 of 7 items passed, 1563 s
   PASS  gatesim      24 of 24 items passed, 1939 s
   PASS  ir           2 of 2 items passed, 1956 s
   PASS  clocks       27 of 27 items passed, 2585 s
   PASS  drc          3 of 3 items passed, 2637 s
   PASS  mutants      2 of 2 items passed, 2803 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_site_payload_per_kcycle=937.5 synth_cells=73023 die_area_um2=59349 core_area_um2=57254 cell_area_um2=16653 wire_length_um=9.2891e+05 power_mw=168.52 period_ns=0.7092 setup_slack_ns=0.035491 hold_slack_ns=0.012246 timed_endpoints=1.9264e+05 exceptions=51 excepted_endpoints=922 max_delays_ns=0.7092
   SIGNOFF PASS pectolite_sde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the new figures to ``runs/signoff.csv``. Sign-off's port
registers stay within 15.7 ps of the mean core clock arrival at SS (limit
35.5 ps), static drop is 1.75% on ``VDD`` and 1.61% on ``VSS``, and its
scan_shift mean is 342.0, 260.3 and 217.2 ps at SS, TT and FF. The mutant
draw is release 1.4's, with the same four survivors (7, 13, 90 and 100).

The project's checks (``make -k checks``): equivalence, reset-sim, scan-sim
and modeswitch-netlist pass, and the SLVT share is 8.2%. The clock check
meets all 18 bars of release 1.3's figures and the forwarded clock's lead
everywhere (245.9, 187.7 and 156.9 ps at SS, TT and FF), and misses four
targets, so the target ended with status 2:

.. code-block:: text

   func_high  slow    insertion     382.0 ps  max 380.0  MISS  g_lane[1].u_lane.u_log_ctrl.ram_wdata[127]$_DFF_P_/CLK
   func_high  slow    low_pulse     349.0 ps  min 350.0  MISS  g_lane[2].u_lane.frame_expected[26]$_DFF_P_/CLK
   func_high  slow    bar_insertion    382.0 ps  max 387.2  met   g_lane[1].u_lane.u_log_ctrl.ram_wdata[127]$_DFF_P_/CLK, release 1.3's bar
   func_high  slow    bar_low_pulse    349.0 ps  min 348.4  met   g_lane[2].u_lane.frame_expected[26]$_DFF_P_/CLK, release 1.3's bar
   func_low   slow    insertion     380.9 ps  max 380.0  MISS  g_lane[1].u_lane.u_log_ctrl.ram_wdata[127]$_DFF_P_/CLK
   func_low   slow    bar_low_pulse    526.2 ps  min 526.0  met   g_lane[2].u_lane.frame_expected[26]$_DFF_P_/CLK, release 1.3's bar
   func_high  typical low_pulse     346.3 ps  min 350.0  MISS  g_lane[2].u_lane.u_fifo.g_entry[1].entry_word[3]$_DFF_P_/CLK
   func_high  fast    low_pulse     345.5 ps  min 350.0  MISS  g_lane[0].u_lane.site_tx_data[51]$_DFF_P_/CLK
   func_high  fast    bar_high_pulse    359.3 ps  min 359.2  met   g_lane[1].u_lane.entry_settings[192]$_DFF_P_/CLK, release 1.3's bar
   clock-check: no clock figure is worse than release 1.3's
   clock-check: FAIL

On the development build of the same inputs, whose final DEF is the same,
``make clock-check-case`` found its four bad inputs (the 27 ps gate case
moved ``g_lane[2].u_lane.u_fail_log.u_macro/clk`` to 401.7 ps against the
387.2 ps bar), ``make clock-latency`` and ``make clock-check-basis`` gave
the integration notes' table and the figures without derates (insertion
363.8 ps at SS), ``make hold-census`` counted 6,360 hold buffers, and
``make check-views`` passed at every mode and corner (59 minutes with the
views themselves). ``make check-views-reference-case`` failed the
comparison on scan_shift constraints written with the kit's Liberty, as it
must (setup outputs, hold inputs and hold outputs apart by more than 0.1
ps).

CI (``.ci/run``) on a clean clone of ``f20cf28``, which adds only documents
and records to ``ba95634``, with an empty ``HOME``, passed all six steps in
24 minutes 43 seconds (install 4 s, function 411 s, flow 699 s, early
362 s, floorplan 6 s, proofs 1 s), within its 30-minute aim, while the
release run below was going on.

``signoff run --release -j 8`` on the release build, with its own output
folder, gave SIGNOFF PASS in 49 minutes, its record check comparing the
figures with the new ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       27 of 27 items passed, 2733 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_site_payload_per_kcycle=937.5 synth_cells=73023 die_area_um2=59349 core_area_um2=57254 cell_area_um2=16653 wire_length_um=9.2891e+05 power_mw=168.52 period_ns=0.7092 setup_slack_ns=0.035491 hold_slack_ns=0.012246 timed_endpoints=1.9264e+05 exceptions=51 excepted_endpoints=922 max_delays_ns=0.7092
   SIGNOFF PASS pectolite_sde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars judge the sign-off command's own checks, so the project's
two clock rows do not show there and still keep the design from being
signed off.
Release 1.4
-----------

Release 1.4 is the layout that ``make signoff`` built from a clean checkout
of commit ``dffb6a7``, cloned beside the project's lock folder, with
``build/`` empty and the flow at eight threads, on the 15-core machine of
2026-12-27. It is a new layout of the mended RTL (Seven design faults of
release 1.3). Its base netlist has the SHA-256 that
``rtl/base/netlist.sha256`` pins, and its final DEF (SHA-256
``47c41724...3dba``) is byte for byte the one that the development build of
the same commit made earlier that day, as are its nine plain SDC views. The
target took 79 minutes. The later commits change documents,
``signoff/pending``, the pin table, the layout picture (the same bytes as
the release build's) and these records.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  bench        19 of 19 items passed, 318 s
   PASS  coverage     3 of 3 items passed, 483 s
   PASS  slack        66 of 66 items passed, 733 s
   PASS  power        7 of 7 items passed, 1174 s
   PASS  ir           2 of 2 items passed, 1603 s
   PASS  gatesim      24 of 24 items passed, 1802 s
   PASS  drc          3 of 3 items passed, 2537 s
   PASS  clocks       27 of 27 items passed, 2592 s
   PASS  mutants      2 of 2 items passed, 2673 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_site_payload_per_kcycle=937.5 synth_cells=73023 die_area_um2=59349 core_area_um2=57254 cell_area_um2=16637 wire_length_um=9.2161e+05 power_mw=168.22 period_ns=0.7092 setup_slack_ns=0.04342 hold_slack_ns=0.011349 timed_endpoints=1.9264e+05 exceptions=51 excepted_endpoints=922 max_delays_ns=0.7092
   SIGNOFF PASS pectolite_sde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote the new figures to ``runs/signoff.csv``. Sign-off's port
registers stay within 13.5 ps of the mean core clock arrival at SS (limit
35.5 ps), and its scan_shift mean is 353.0, 266.7 and 221.0 ps at SS, TT
and FF.

The project's checks (``make -k checks``): equivalence, reset-sim, scan-sim
and modeswitch-netlist pass, the SLVT share is 8.6%, and the clock check
meets the forwarded clock's lead everywhere (256.1, 193.5 and 160.1 ps at
SS, TT and FF) and misses five targets, so the target ended with status 2:

.. code-block:: text

   func_high  slow    skew           46.0 ps  max  60.0  met
   func_high  slow    insertion     404.9 ps  max 380.0  MISS  u_engine.u_resp_buffers.u_mask0.u_macro/clk
   func_high  slow    low_pulse     349.0 ps  min 350.0  MISS  g_lane[3].u_lane.u_fifo.g_entry[21].entry_word[42]$_DFF_P_/CLK
   func_high  slow    forward_lead    256.1 ps  min 172.2  met   u_core_clock_out.u_buf/Y, 50% of the mean arrival
   func_low   slow    insertion     403.8 ps  max 380.0  MISS  u_engine.u_resp_buffers.u_mask0.u_macro/clk
   func_high  typical low_pulse     345.5 ps  min 350.0  MISS  g_lane[4].u_lane.expected[2][33]$_DFF_P_/CLK
   func_high  fast    low_pulse     344.1 ps  min 350.0  MISS  g_lane[4].u_lane.expected[2][1]$_DFF_P_/CLK

On the development build of the same commit, whose final DEF is the same,
``make check-views`` passed at every mode and corner in 44 minutes, ``make
clock-check-case`` found its three bad inputs (the forwarded clock driver
on a leaf net misses its lead by 196 ps), ``make retry-proof`` passed, and
``make hold-census`` counted 5,879 hold buffers, and ``make
check-views-reference-case`` failed the comparison on scan_shift
constraints written with the kit's Liberty, as it must (setup outputs, hold
worst, hold inputs and hold outputs apart by more than 0.1 ps).

``signoff run --release -j 8`` on the release build, with its own output
folder, gave SIGNOFF PASS in 53 minutes, its record check comparing the
figures with the new ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       27 of 27 items passed, 3162 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_site_payload_per_kcycle=937.5 synth_cells=73023 die_area_um2=59349 core_area_um2=57254 cell_area_um2=16637 wire_length_um=9.2161e+05 power_mw=168.22 period_ns=0.7092 setup_slack_ns=0.04342 hold_slack_ns=0.011349 timed_endpoints=1.9264e+05 exceptions=51 excepted_endpoints=922 max_delays_ns=0.7092
   SIGNOFF PASS pectolite_sde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars judge the sign-off command's own checks, so the project's
two clock rows do not show there and still keep the design from being
signed off.

CI (``.ci/run``) on a clean clone of ``c1d1d20``, which adds only documents
and records to ``dffb6a7``, with an empty ``HOME``, passed all six steps in
22 minutes 21 seconds (install 5 s, function 390 s, flow 599 s, early 341 s,
floorplan 5 s, proofs 1 s), within its 30-minute aim, while the release
run above was going on.

Release 1.3
-----------

Release 1.3 is the layout that ``make signoff`` built from a clean checkout
of commit ``02753ed``, cloned beside the project's lock folder, with
``build/`` empty and the flow at eight threads, on the 15-core machine of
2026-12-26. It is release 1.2's layout. Its final DEF (SHA-256
``ebc54a5b...72a6``) and the DEF of its routed base layout before the gate
stage (``f2f6de9d...d1f3``) are byte for byte those that release 1.2's flow
(commit ``afcdcfc``) built on the same machine earlier that day, and the
tree and routed databases have the same SHA-256 as well (Clock latency and
scan reference run record). The target took 84 minutes, the last 15 of
them beside other runs. The later commits change documents, the wording of
``signoff/pending`` and these records.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  lvs          7 of 7 items passed, 440 s
   PASS  slack        66 of 66 items passed, 637 s
   PASS  power        7 of 7 items passed, 1051 s
   PASS  ir           2 of 2 items passed, 1555 s
   PASS  gatesim      24 of 24 items passed, 2232 s
   PASS  clocks       27 of 27 items passed, 2497 s
   PASS  drc          3 of 3 items passed, 2586 s
   PASS  mutants      2 of 2 items passed, 2720 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_site_payload_per_kcycle=937.5 synth_cells=72251 die_area_um2=59349 core_area_um2=57254 cell_area_um2=16705 wire_length_um=9.5071e+05 power_mw=168.58 period_ns=0.7092 setup_slack_ns=0.056419 hold_slack_ns=0.012087 timed_endpoints=1.9255e+05 exceptions=51 excepted_endpoints=922 max_delays_ns=0.7092
   SIGNOFF PASS pectolite_sde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are release 1.2's, and ``runs/signoff.csv`` came out unchanged
(``git status`` clean afterwards). Sign-off's scan port registers in
scan_shift, from its clocks check:

.. code-block:: text

   port_skew/scan_shift/SS/scan_clk | 0.04952 ns (at most 0.5), u_clock_mux.u_leg_b_feedback_sync.stage2$_DFF_P_/CLK at 0.3075, mean 0.357; 0 of 1022 port registers over
   port_skew/scan_shift/TT/scan_clk | 0.030949 ns (at most 0.5), ... mean 0.2703
   port_skew/scan_shift/FF/scan_clk | 0.019748 ns (at most 0.5), ... mean 0.2244

Its mean ``scan_clk`` arrival, 357.0, 270.3 and 224.4 ps, is the mean over
the core registers too: the view session on sign-off's SPEF measures the
same 357.0 ps at SS. The plain scan_shift constraints of this release count
from 359.5, 271.4 and 224.7 ps on the flow's parasitics, and release 1.2's
from 341.4 ps at SS.

The project's checks (``make -k checks``): equivalence, reset-sim, scan-sim
and modeswitch-netlist pass, the SLVT share is 10.9%, and the clock check
gives release 1.2's figures and its five misses (insertion 387.2 and 387.8
ps at SS, low pulse 348.4, 346.0 and 345.2 ps in F-high), so the target
ended with status 2, as on release 1.2.

The hand-off views of the same build (``make views``, part of the target)
have the same plain constraints as those checked in the Clock latency and
scan reference run record, line for line below their headers.
``make check-views`` on the build passed at every mode and corner (every
worst slack, overall and at the ports, within 0.1 ps) with the Liberty
models and the abstract, in 46 minutes, its 18 sessions running one after
another beside the release run. ``make check-views-reference-case`` failed
the comparison on scan_shift constraints written with the kit's Liberty
(mean 341.4 ps), as it must, on setup outputs, hold inputs and hold
outputs.

``signoff run --release -j 8`` on the same build, with its own output
folder, gave SIGNOFF PASS in 49 minutes, its record check comparing the
figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       27 of 27 items passed, 2938 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_site_payload_per_kcycle=937.5 synth_cells=72251 die_area_um2=59349 core_area_um2=57254 cell_area_um2=16705 wire_length_um=9.5071e+05 power_mw=168.58 period_ns=0.7092 setup_slack_ns=0.056419 hold_slack_ns=0.012087 timed_endpoints=1.9255e+05 exceptions=51 excepted_endpoints=922 max_delays_ns=0.7092
   SIGNOFF PASS pectolite_sde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars judge the sign-off command's own checks, so the project's
two clock rows do not show there and still keep the design from being
signed off.

CI (``.ci/run``) on a clean clone of ``92e13e8``, which adds only documents
and records to ``02753ed``, with an empty ``HOME``, passed all six steps in
22 minutes 37 seconds (install 5 s, function 354 s, flow 682 s, early 309 s,
floorplan 6 s, proofs 2 s), within its 30-minute aim.

Release 1.2
-----------

Release 1.2 is the layout that ``make signoff`` built from a clean checkout of
commit ``9fcb632``, cloned beside the project's lock folder, with ``build/``
empty and the flow at eight threads. It is release 1.1's layout with six
macro clock gates added by ECO after routing (Pectolite-SDE specification,
section Power). The target ran every stage, the sign-off command
(``signoff run signoff/pectolite_sde.toml -j 8 --record``, which wrote
``runs/signoff.csv``) and the project's own checks, in 58 minutes. The later
commits change the gate list script (a ``--bypass`` option that the flow
does not use), the proof against release 1.1's RTL, documents and these
records.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 271 s
   PASS  lvs          7 of 7 items passed, 315 s
   PASS  electrical   19 of 19 items passed, 707 s
   PASS  slack        66 of 66 items passed, 713 s
   PASS  power        7 of 7 items passed, 793 s
   PASS  ir           2 of 2 items passed, 1270 s
   PASS  gatesim      24 of 24 items passed, 1348 s
   PASS  routing      5 of 5 items passed, 1402 s
   PASS  drc          3 of 3 items passed, 1753 s
   PASS  clocks       27 of 27 items passed, 1889 s
   PASS  mutants      2 of 2 items passed, 1907 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_site_payload_per_kcycle=937.5 synth_cells=72251 die_area_um2=59349 core_area_um2=57254 cell_area_um2=16705 wire_length_um=9.5071e+05 power_mw=168.58 period_ns=0.7092 setup_slack_ns=0.056419 hold_slack_ns=0.012087 timed_endpoints=1.9255e+05 exceptions=51 excepted_endpoints=922 max_delays_ns=0.7092
   SIGNOFF PASS pectolite_sde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of note from the report:

.. code-block:: text

   setup/func_high/SS | 0.056419 ns (at least 0), fill_tvalid to u_ingress.u_fill_write.dropping$_DFFE_PP_/D
   setup/scan_shift/SS | 0.23094 ns (at least 0), core_rst_n to _104699_/B
   hold/func_high/FF | 0.012087 ns (at least 0), g_lane[2].u_lane.rx_data[22]$_DFF_P_/QN to g_lane[2].u_lane.rx_data[24]$_DFF_P_/SI
   drop/VDD | 1.636 % (at most 3), 11.5 mV at u_ingress.u_fifo1.u_macro (172.041, 206.496)
   drop/VSS | 1.6124 % (at most 3), 11.3 mV at u_engine.u_tables.u_tsched0.u_macro (239.651, 25.248)
   slew/func_high/SS | 0 pins over; worst hold18012/Y 0.2694 ns (at most 0.32)
   port_skew/func_high/SS/core_clk | 0.0061161 ns (at most 0.03546), g_lane[0].u_lane.rx_data[45]$_DFF_P_/CLK at 0.3392, mean 0.3453; 0 of 666 port registers over
   rules | 0 violations
   power_mw | 168.58 (at most 168.7)

The project's checks on the same layout (``make -k checks``): equivalence,
reset-sim, scan-sim and modeswitch-netlist pass, the SLVT share is 10.9%,
and the clock check gives release 1.1's figures but the skew:

.. code-block:: text

   func_high  slow    skew           23.9 ps  max  60.0  met
   func_high  slow    insertion     387.2 ps  max 380.0  MISS  u_ingress.u_dispatch.u_stim_stage.data[164]$_DFF_P_/CLK
   func_high  slow    high_pulse    351.6 ps  min 350.0  met
   func_high  slow    low_pulse     348.4 ps  min 350.0  MISS  g_lane[0].u_lane.u_fifo.g_entry[22].entry_word[63]$_DFF_P_/CLK
   func_low   slow    insertion     387.8 ps  max 380.0  MISS
   func_high  typical skew           20.9 ps  max  60.0  met
   func_high  typical low_pulse     346.0 ps  min 350.0  MISS  u_engine.u_benes.permuted[50]$_DFF_P_/CLK
   func_high  fast    skew           22.6 ps  max  60.0  met
   func_high  fast    low_pulse     345.2 ps  min 350.0  MISS  u_engine.u_benes.permuted[50]$_DFF_P_/CLK
   clock-check: FAIL

Against release 1.1 the layout is no worse in any figure that the release
must hold:

=================================  ======================  ======================
Figure                             Release 1.1             Release 1.2
=================================  ======================  ======================
Setup slack, F-high and F-low, SS  +56.4 ps                +56.4 ps
Setup slack, scan_shift, SS        +230.9 ps               +230.9 ps
Hold slack, every mode, SS         +27.0 ps                +27.1 ps
Hold slack, every mode, FF         +12.1 ps                +12.1 ps
Static IR drop, VDD and VSS        2.01%, 1.80%            1.64%, 1.61%
Router violations                  0                       0
Global route overflow              1 track                 1 track
SLVT share                         11.0%                   10.9%
Skew at SS, TT, FF                 24.3, 21.9, 23.1 ps     23.9, 20.9, 22.6 ps
Insertion at SS, F-high, F-low     387.2, 387.8 ps         387.2, 387.8 ps
Low pulse at SS, TT, FF            348.4, 346.0, 345.2 ps  348.4, 346.0, 345.2 ps
High pulse at SS, TT, FF           351.6, 358.4, 359.2 ps  351.6, 358.4, 359.2 ps
Hold buffers                       6,421                   6,676
Power at TT, workload              181.42 mW               168.58 mW
=================================  ======================  ======================

``signoff run --release`` on the same layout gives SIGNOFF PASS (29 passed,
the record check among them) in 33 minutes.

The hold census (``make hold-census``, func_high at SS and FF) against
release 1.1's finds the 255 added hold cells on the pins of the gated
macros, whose clocks now come later:

==================================  ===========  ===========
Class of padded pin                 Release 1.1  Release 1.2
==================================  ===========  ===========
FIFO macro data                     502          731
FIFO macro address                  4            6
Pattern buffer macro data           52           68
Pattern buffer macro address        7            12
Functional D                        3,802        3,808
Fail log macro pins                 1,273        1,270
Scan links                          759          759
Other                               22           22
All                                 6,421        6,676
==================================  ===========  ===========

Repeat on a new machine
~~~~~~~~~~~~~~~~~~~~~~~

On 2026-12-26 the release was built again on a new machine with signoff
1.6d and an empty ``/var/cache``: ``make signoff`` in a clean checkout of
``05b5099``, cloned beside the project's lock folder, with ``build/`` empty
and the flow at eight threads. Since ``9fcb632`` only the gate list
script's unused ``--bypass`` option, the proof against release 1.1's RTL,
documents, the pending list, the layout picture and these records changed.
The sign-off command gave SIGNOFF PASS with the release's figures, and
``runs/signoff.csv`` came out unchanged (``git status`` clean afterwards):

.. code-block:: text

   PASS  power        7 of 7 items passed, 2020 s
   PASS  ir           2 of 2 items passed, 3368 s
   PASS  drc          3 of 3 items passed, 4189 s
   PASS  mutants      2 of 2 items passed, 4250 s
   PASS  clocks       27 of 27 items passed, 4316 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: bench_site_payload_per_kcycle=937.5 synth_cells=72251 die_area_um2=59349 core_area_um2=57254 cell_area_um2=16705 wire_length_um=9.5071e+05 power_mw=168.58 period_ns=0.7092 setup_slack_ns=0.056419 hold_slack_ns=0.012087 timed_endpoints=1.9255e+05 exceptions=51 excepted_endpoints=922 max_delays_ns=0.7092
   SIGNOFF PASS pectolite_sde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks passed as before but the clock check, which gave the
same five misses (insertion 387.2 and 387.8 ps at SS, low pulse 348.4,
346.0 and 345.2 ps) and the same skew (23.9, 20.9 and 22.6 ps), so the
target ended with status 2, as it does on the release. The whole target
took 136 minutes on this machine, against 58 on the release's: the
sign-off command alone took 72 minutes against 32, with the same thread
count, so the machine, not the design, set the time.
``signoff run --release -j 8`` on the same build, with its own output
folder, then gave SIGNOFF PASS (29 passed, the record check among them, 16
of 16 items) in 84 minutes.

CI (``.ci/run``) on a clean clone of ``05b5099`` with an empty ``HOME``
passed all six steps (install 6 s, function 405 s, flow 1,272 s, early
632 s, floorplan 15 s, proofs 3 s) in 39 minutes on this machine, over
the 30 minutes that CI is meant to take. The same CI on a clone of
``106e6fe`` on the earlier machine, earlier the same day, passed in about 20
minutes (flow 584 s, early 282 s); the steps slowed by the same factor as
the sign-off command, about 2.2.

Release 1.1
-----------

Release 1.1 is the layout that ``make signoff`` built from a clean checkout of
commit ``2a4799b``, cloned beside the project's lock folder so that the lock
check judges the run, with ``build/`` empty and the flow at eight threads.
The target runs every stage from synthesis to GDS and the views, the sign-off
command (``signoff run signoff/pectolite_sde.toml -j 8 --record``, which wrote
``runs/signoff.csv``) and the project's own checks. It took 56 minutes. The
later commits change only documents, these records and the pin table that
``make pin-table`` regenerated from the release DEF.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  lvs          7 of 7 items passed, 299 s
   PASS  electrical   19 of 19 items passed, 452 s
   PASS  slack        66 of 66 items passed, 457 s
   PASS  ir           2 of 2 items passed, 1367 s
   PASS  gatesim      24 of 24 items passed, 1390 s
   PASS  routing      5 of 5 items passed, 1594 s
   PASS  clocks       27 of 27 items passed, 1702 s
   PASS  drc          3 of 3 items passed, 1818 s
   PASS  mutants      2 of 2 items passed, 1927 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_site_payload_per_kcycle=937.5 synth_cells=72426 die_area_um2=59349 core_area_um2=57254 cell_area_um2=16682 wire_length_um=9.5001e+05 power_mw=181.42 period_ns=0.7092 setup_slack_ns=0.056402 hold_slack_ns=0.012084 timed_endpoints=1.9253e+05 exceptions=51 excepted_endpoints=922 max_delays_ns=0.7092
   SIGNOFF PASS pectolite_sde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Items of note from the report:

.. code-block:: text

   setup/func_high/SS | 0.056402 ns (at least 0), fill_tvalid to u_ingress.u_fill_write.dropping$_DFFE_PP_/D
   setup/scan_shift/SS | 0.23094 ns (at least 0), core_rst_n to _104699_/B
   hold/func_high/FF | 0.012084 ns (at least 0), g_lane[2].u_lane.rx_data[22]$_DFF_P_/QN to g_lane[2].u_lane.rx_data[24]$_DFF_P_/SI
   drop/VDD | 2.0127 % (at most 3), 14.1 mV at u_ingress.u_fifo1.u_macro (172.041, 206.496)
   drop/VSS | 1.797 % (at most 3), 12.6 mV at u_ingress.u_fifo3.u_macro (200.761, 206.496)
   slew/func_high/SS | 0 pins over; worst rebuffer7823/Y 0.2637 ns (at most 0.32)
   port_skew/func_high/SS/core_clk | 0.0061156 ns (at most 0.03546), g_lane[0].u_lane.rx_data[45]$_DFF_P_/CLK at 0.3392, mean 0.3453; 0 of 666 port registers over
   rules | 0 violations
   cells | 72380 cells (at most 2.55e+05), buffers and ties aside; 170000 planned
   die_area_um2 | 59349 (at most 59350)

The project's checks on the same layout (``make -k checks``):

.. code-block:: text

   equivalence: PASS
   reset-sim: PASS
   scan-sim: PASS
   modeswitch-netlist: PASS
   func_high  slow    skew           24.3 ps  max  60.0  met
   func_high  slow    insertion     387.2 ps  max 380.0  MISS  u_ingress.u_dispatch.u_stim_stage.data[164]$_DFF_P_/CLK
   func_high  slow    high_pulse    351.6 ps  min 350.0  met
   func_high  slow    low_pulse     348.4 ps  min 350.0  MISS  g_lane[0].u_lane.u_fifo.g_entry[22].entry_word[63]$_DFF_P_/CLK
   func_low   slow    insertion     387.8 ps  max 380.0  MISS
   func_high  typical low_pulse     346.0 ps  min 350.0  MISS  u_engine.u_benes.permuted[50]$_DFF_P_/CLK
   func_high  fast    low_pulse     345.2 ps  min 350.0  MISS  u_engine.u_benes.permuted[50]$_DFF_P_/CLK
   clock-check: FAIL
   slvt_share: SLVT 11.0% of cells, at most 35.0%: met

So the sign-off command passes and every project check but the clock check
passes. The clock check's two misses stay in ``signoff/pending``, and the
design is not signed off.

A first release run on commit ``4c9ae47``, with global route cutting M6 and M7
by 20% and no blockage at the keep-out's corner, also gave SIGNOFF PASS (28
passed, setup +48.6 ps at SS and hold +11.5 ps at FF). Its clock check missed
insertion (399.2 ps at SS) and the low pulse (349.2, 342.8 and 341.5 ps at SS,
TT and FF). The overflow work that followed it changed placement, so the
release was built again.

Release bars
~~~~~~~~~~~~

``signoff run signoff/pectolite_sde.toml --release -j 8`` on the same checkout
and layout, with its own output folder, took 31 minutes. Its record check
compared the run's figures with ``runs/signoff.csv`` and passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  clocks       27 of 27 items passed, 1872 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_site_payload_per_kcycle=937.5 synth_cells=72426 die_area_um2=59349 core_area_um2=57254 cell_area_um2=16682 wire_length_um=9.5001e+05 power_mw=181.42 period_ns=0.7092 setup_slack_ns=0.056402 hold_slack_ns=0.012084 timed_endpoints=1.9253e+05 exceptions=51 excepted_endpoints=922 max_delays_ns=0.7092
   SIGNOFF PASS pectolite_sde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The release bars judge the sign-off command's own checks. The project's
clock check is not among them, so its two misses do not show here, and they
still keep the design from being signed off.

Release 1.0
-----------

Release 1.0 is the layout that ``make signoff`` built from a clean checkout
of commit ``ec6657b``, with ``build/`` empty and the flow at eight threads. The
target runs every stage from synthesis to GDS and the views, the sign-off
command (``signoff run signoff/pectolite_sde.toml -j 8 --record``, which wrote
``runs/signoff.csv``) and the project's own checks. The later commits change
only documents and these records.

Sign-off
~~~~~~~~

The verdict is SIGNOFF PASS, with 27 checks passing. lock, frozen, antenna,
rebuilt, levels, faults and record had nothing to judge. The lock check
found no lock folder beside the clean checkout; ``signoff lock`` in the
working checkout passes (``LOCK PASS``, no locked file missing or changed).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 247 s
   PASS  lvs          7 of 7 items passed, 275 s
   PASS  coverage     3 of 3 items passed, 378 s
   PASS  electrical   19 of 19 items passed, 566 s
   PASS  slack        66 of 66 items passed, 570 s
   PASS  ir           2 of 2 items passed, 1021 s
   PASS  gatesim      24 of 24 items passed, 1195 s
   PASS  routing      5 of 5 items passed, 1262 s
   PASS  drc          3 of 3 items passed, 1632 s
   PASS  mutants      2 of 2 items passed, 1740 s
   PASS  clocks       27 of 27 items passed, 1846 s
   PASS  exceptions   3 of 3 items passed, 1846 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_site_payload_per_kcycle=937.5 synth_cells=72426 die_area_um2=59349 core_area_um2=57254 cell_area_um2=16635 wire_length_um=9.4788e+05 power_mw=181.81 period_ns=0.7092 setup_slack_ns=0.045168 hold_slack_ns=0.011024
   SIGNOFF PASS pectolite_sde: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Items of note from the report:

.. code-block:: text

   setup/func_high/SS | 0.045168 ns, fill_tuser[1] to u_ingress.u_fill_write.in_set$_DFFE_PP_/D
   setup/scan_shift/SS | 0.35675 ns, core_rst_n to _104699_/B
   hold/func_high/FF | 0.011024 ns, g_lane[1].u_lane.rx_data[25]$_DFF_P_/QN to g_lane[1].u_lane.rx_data[24]$_DFF_P_/SI
   drop/VDD | 2.0131 % (at most 3), 14.1 mV at u_ingress.u_fifo1.u_macro
   drop/VSS | 1.7981 % (at most 3), 12.6 mV at u_ingress.u_fifo3.u_macro
   slew/func_high/SS | 0 pins over; worst rebuffer7451/Y 0.24 ns (at most 0.32)
   port_skew/func_high/SS/core_clk | 0.0085086 ns (at most 0.03546); 0 of 666 port registers over
   rules | 0 violations
   cells | 72380 cells, buffers and ties aside
   die_area_um2 | 59349 (at most 59350)

Project checks
~~~~~~~~~~~~~~

.. code-block:: text

   equivalence: PASS
   reset-sim: PASS
   scan-sim: PASS
   modeswitch-netlist: PASS
   clock_check: func_high  slow    skew           27.7 ps  max  60.0  met
   clock_check: func_high  slow    insertion     395.5 ps  max 380.0  MISS
   clock_check: func_high  slow    high_pulse    352.2 ps  min 350.0  met
   clock_check: func_high  slow    low_pulse     349.2 ps  min 350.0  MISS
   clock_check: func_high  typical low_pulse     342.9 ps  min 350.0  MISS
   clock_check: func_high  fast    low_pulse     341.6 ps  min 350.0  MISS

The clock check misses insertion at SS (395.5 ps in F-high, 397.1 ps in
F-low) and the low pulse at every corner in F-high. Both stay in
``signoff/pending``, and the design is therefore not signed off. The causes
and the runs behind them are in ``runs/clock_pulse.rst``. The SLVT share is 10.9% of 88,480 standard cells,
against at most 35%. ``make signoff`` therefore exits with the clock check's
failure after 54 minutes.

The routed layout carries 5,998 hold buffers.

First attempt
~~~~~~~~~~~~~

The same target on commit ``a7e2545`` gave SIGNOFF FAIL with 26 checks
passing and one failing:

.. code-block:: text

   FAIL  exceptions   2 of 3 items passed, 1962 s
           fail paths: 8 of 59 exceptions match no path in any mode: set_max_delay at sdc/func_high.sdc:122, set_false_path at sdc/func_high.sdc:123, ...

The eight lines bounded the unselected PLL domain against ``core_clk``. The
chains stitched by clock net no longer link those flops to core flops, so
the lines matched nothing, and ``ec6657b`` removed them. That run's own
checks were stopped after the equivalence, reset, scan shift and mode switch
checks had passed.
