Clock latency and scan reference
================================

Release 1.3 keeps release 1.2's layout and corrects what the hand-off says
about the clocks. This record covers the runs behind it: the basis of the
insertion figure, the clock latency table of the integration notes, the
scan_shift reference of the plain constraints (Pectolite-SDE design review,
finding S7) and the removal of the scripted trunk from the flow.

The layout is release 1.2's, built again here by ``make final`` from commit
``afcdcfc`` with the flow at eight threads. Its final DEF has the SHA-256
``ebc54a5b...72a6`` and its routed base layout before the gate stage (DEF
written from ``5_3_fillcell.odb``) ``f2f6de9d...d1f3``. The release run
of commit ``02753ed`` (Release sign-off runs, Release 1.3) rebuilt both from
a clean checkout, after the trunk's removal, with the same SHA-256.
Parasitics are the flow's extraction (``6_final.spef``), one file for all
three corners.

Insertion basis
---------------

``make clock-check`` takes insertion as the latest ``arrival_max_rise`` over
the ``core_clk`` clock pins, which carries the mode's late derate of 5% on
cells and nets. ``make clock-check-basis`` runs the same script on the same
layout with the derates (as judged) and, with ``DERATE=none``, without them
(``unset_timing_derate`` after the constraints):

.. code-block:: text

   Insertion, latest pin (u_stim_stage.data[164] at SS, u_benes.settings_high[4][84] at TT and FF)
                    with the mode's derates        without derate
   func_high  SS    387.2 ps  MISS (380)           368.8 ps
   func_low   SS    387.8 ps  MISS                 369.4 ps
   func_high  TT    293.5 ps                       279.5 ps
   func_low   TT    294.2 ps                       280.2 ps
   func_high  FF    246.0 ps                       234.3 ps
   func_low   FF    246.9 ps                       235.2 ps

   Narrowest low pulse, func_high, SS / TT / FF
                    348.4 / 346.0 / 345.2 ps       348.1 / 346.1 / 345.7 ps

The judged figures equal release 1.2's, and 387.2 / 368.8 is 1.050, the late
derate. The judged figure stays the derated one (Pectolite-SDE
specification, section Timing budgets); the figures without derate are
stated beside it as information in the specification, the README and
``signoff/pending``.

Clock latency
-------------

``make clock-latency`` (``scripts/clock_latency.tcl``) times each mode at each
corner in a session of its own, in OpenROAD on the final DEF, and reports
for each clock the earliest early, the mean midpoint and the latest late
rising arrival over its register clock pins and macro clock pins, clock
gates left out, with the derates and then without them. The full table is
in the integration notes, section Clock latency. Extract at SS:

.. code-block:: text

   func_high  slow  derated    pll_a_clk core_clk   30061 pins 19 macro  earliest 307.2  mean 347.9  latest 387.2 ps
   func_high  slow  underated  pll_a_clk core_clk   30061 pins 19 macro  earliest 323.3  mean 347.3  latest 368.8 ps
   func_low   slow  derated    pll_b_clk core_clk   30061 pins 19 macro  earliest 309.9  mean 349.6  latest 387.8 ps
   func_high  slow  derated    fill_clk  fill_clk     502 pins  4 macro  earliest 229.9  mean 251.2  latest 287.9 ps
   func_high  slow  derated    ring_clk  ring_clk      74 pins  0 macro  earliest 196.5  mean 214.4  latest 232.3 ps
   scan_shift slow  derated    scan_clk  scan_clk   30650 pins 23 macro  earliest 286.8  mean 359.5  latest 398.0 ps
   scan_shift slow  underated  scan_clk  scan_clk   30650 pins 23 macro  earliest 301.9  mean 358.9  latest 379.1 ps
   func_high  slow  derated    core_clk_out driver u_core_clock_out.u_buf/Y  early 331.8  mean 364.1  late 396.4 ps

Checks of the figures against other runs on the same layout:

- The core clock's latest pin with and without derate equals ``make
  clock-check`` and ``make clock-check-basis`` (387.2, 368.8 ps), over the
  same 30,061 pins.
- The mean with the derates equals the mean that the plain SDC states above
  its port delays within 0.2 ps for every clock (347.9 against 347.9 ps for
  ``core_clk`` in F-high at SS, 251.2 against 251.0 for ``fill_clk``,
  which leaves the macros out, 359.5 against 359.5 for ``scan_clk``).
- The fill, ring and PLL control figures are equal in both rate modes.
- The ``core_clk_out`` driver's late arrival with the derates reproduces
  the integration notes' earlier column (396.4, 294.2, 240.7 ps in F-high;
  397.0, 294.9, 241.6 in F-low). Their earlier column of mean arrivals at
  the registers (378.7, 283.5, 233.2 ps) matches no measure here and was
  replaced.

Without derate a pin's early and late arrival still differ. A probe session
(``report_checks -fields {slew cap input_pin}`` to the latest pin, derates
removed) showed 3.9 fF on ``pll_a_clk``'s net for the early path and 5.0 fF
for the late one, so the timer computes the two with different loads from
the first stage on; the ``core_clk_out`` driver's two edges come 28.4 ps
apart at SS. The cause of the two loads was not traced further.

The Liberty models carry ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs on each clock pin, from the model writer. At SS in F-high those on
``pll_a_clk`` are 311.5 to 323.1 ps and 352.8 to 364.5 ps over the input
slews, against 307.2 and 387.2 ps here; the difference was not traced, and
the integration notes say to balance against the table.

On the release 1.3 build of commit ``02753ed`` (Release sign-off runs),
``make clock-check-basis`` and ``make clock-latency`` gave reports identical
to those above, line for line.

Scan reference (S7)
-------------------

Cause. The kit's SEQ Liberty gives each ICG cell three arcs from ``CLK`` to
``GCLK``: falling-only under ``(ENA) + (!ENA * SE)``, falling-only under
``(!ENA * !SE)``, and one without a condition for both edges. OpenSTA turns
the arc without a condition off wherever a conditional arc between the same
pins evaluates to 1. In scan_shift ``scan_mode`` holds the scan leg's
``ENA`` at 1 and ``scan_en`` holds every other gate's ``SE`` at 1, so the
first condition is 1 at every gate and only the fall passes. In the view
session (OpenROAD, kit Liberty) ``scan_clk`` then reached only the 326
registers behind the test clock muxes, and the plain scan_shift constraints
counted the scan port budgets from them. The sign-off command reads a
run-time copy of the SEQ Liberty with that condition removed, as ``signoff
help closing`` says for ASAP7 (a held-open ICG passes no rising edge in
OpenSTA, and sign-off times its registers), and its scan_shift session
reads its ``at_mean_arrival`` from a core register.

Fix. ``scripts/timer_liberty.tcl`` reads each corner's libraries with a
run-time copy of the three SEQ files in which the condition
``(ENA) + (!ENA * SE)`` is taken off the falling-only arcs (10 arcs a file),
and fails if it finds none. ``flow/resolve_sdc.tcl``, which writes the
plain constraints, ``scripts/sdc_timing.tcl``, which times them in
``make check-views``, and ``scripts/clock_latency.tcl`` read it. The RTL,
the netlist and the mode constraints are unchanged.

Reference at each corner, before (kit Liberty, release 1.2's views) and
after:

.. code-block:: text

   scan_shift SS  before  mean 341.4 ps, u_config.u_ring_node.overrun$_DFFE_PP_/CLK 317.3 to 365.5 ps
   scan_shift SS  after   mean 359.5 ps, g_lane[2].u_lane.u_fifo.g_entry[7].entry_word[60]$_DFF_P_/CLK 328.8 to 390.1 ps
   scan_shift TT  after   mean 271.4 ps, g_lane[1].u_lane.u_log_ctrl.ram_wdata[70]$_DFF_P_/CLK 250.5 to 292.4 ps
   scan_shift FF  after   mean 224.7 ps, u_engine.u_window.entry[5][0]$_DFFE_PP_/CLK 207.1 to 242.3 ps

The functional constraints do not move: written at SS with the kit's
Liberty and with the mended one, the F-high and F-low plain SDCs are the
same line for line below their header comments.

Same registers as sign-off. ``signoff run --only slack`` (own output folder)
on the same layout records the constraints as it read them. Its scan_shift
reference at SS is ``g_lane[1].u_lane.frame_care[16]$_DFF_P_/CLK``, a core
register, where the views take another core register. Sign-off extracts its
own parasitics, and with its SPEF in place of the flow's the view session
takes exactly sign-off's pins: ``g_lane[1].u_lane.frame_care[16]`` for
``scan_clk`` (mean 357.0 ps), and for F-high ``g_lane[3]...entry_word[24]``
for ``core_clk`` (345.3 ps), ``u_ingress.u_tags.entry[29][2]`` for
``fill_clk`` and ``u_config.u_ring_node.frame_data[27]`` for ``ring_clk``.
So the remaining difference is the parasitics, about 2.5 ps on the means in
every mode, functional modes included: the views are written from the
flow's SPEF, which is the SPEF handed off with them. The release run's
clocks check states sign-off's mean ``scan_clk`` arrival beside the skew
of its scan port registers: 357.0, 270.3 and 224.4 ps at SS, TT and FF,
against the views' 359.5, 271.4 and 224.7 ps; the view session on
sign-off's SPEF gave the same 357.0 ps at SS.

Checks. ``make check-views`` times the layout under each mode's
constraints (OpenROAD, DEF, the sign-off command's SDC procedures) and under its plain copy
(OpenSTA, netlist), both with the mended Liberty, and passes at every mode
and corner: every worst setup and hold slack, overall and at the ports,
within 0.1 ps. ``make check-views-reference-case`` writes the scan_shift
SDC at SS with the kit's Liberty, as release 1.2 did, and the comparison
fails on it, as it must:

.. code-block:: text

   slack, ps          original      plain
   setup worst          232.33     232.33
   setup inputs         232.33     232.33
   setup outputs       3423.65    3399.06
   hold worst            27.63      27.63
   hold inputs           56.81      45.29
   hold outputs         121.55     133.07
   FAIL  every slack within 0.1 ps (setup outputs, hold inputs, hold outputs apart)
   check-views-reference-case: the budgets counted from the old reference were found, as they must be

The worst setup input is ``core_rst_n``, bounded by ``set_max_delay
-ignore_clock_latency``, so it does not move with the reference.

Scripted trunk removed
----------------------

``flow/clock_trunk.tcl``, ``flow/clock_balance.tcl``, their settings in
``flow/clock.mk``, the ``CLOCK_TRUNK`` switch and the trunk picture's
script and target left the flow; commit ``9fcb632`` (release 1.2) holds
them. After the change the tree stage ran again, since its inputs changed.
It wrote ``4_cts.odb`` with the SHA-256 it had before (``474d7b2b...5361``),
so global and detailed routing did not run again, and the routed repair,
which reads ``flow/clock.mk`` too, wrote ``5_route.odb`` with its earlier
SHA-256 (``40141e80...f2d8``), so the final stage did not run again either.
