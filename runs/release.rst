Release 1.0 sign-off run
========================

Release 1.0 is the layout that ``make signoff`` built from a clean checkout
of commit ``ec6657b``, with ``build/`` empty and the flow at eight threads. The
target runs every stage from synthesis to GDS and the views, the sign-off
command (``signoff run signoff/pectolite_sde.toml -j 8 --record``, which wrote
``runs/signoff.csv``) and the project's own checks. The later commits change
only documents and these records.

Sign-off
--------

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
--------------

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
-------------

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
