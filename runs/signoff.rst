First whole sign-off run
========================

The whole sign-off (``signoff run signoff/pectolite_sde.toml -j 8``) ran on
the layout of ``make final`` built from the RTL as committed at
``9a6f20d``/``246b988``, with the hold and setup repair on the routed layout.
A partial run (``--only slack,electrical,clocks,placement,routing``) on the
layout before the last RTL updates had passed placement, electrical, slack
and routing.

Results
-------

The verdict is SIGNOFF FAIL: 24 checks pass, and coverage, gatesim, power,
ir and record fail. The run took 43 minutes.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or cause
   * - lock, placement, size, design, structure, grid, equiv, crossings, lvs,
       bench, rtl, parasitics, electrical, corners, macros, mutants,
       constrained, exceptions, sdc, goals
     - pass
     - 72,470 logic cells, 103,753 placed, utilization 63.7%
   * - slack
     - pass, 66 of 66
     - setup +10.6 ps (func_low, SS), +25.5 ps (func_high, SS); hold +11.2 ps (FF)
   * - clocks
     - pass, 27 of 27
     - latency 365 ps, skew 65.7 ps, clock-pin slew 43.8 ps at TT, port skew 44 ps
   * - routing
     - pass, 5 of 5
     - 0 router violations, 895,173 um of wire, 939,967 vias
   * - drc
     - pass, 3 of 3
     - 125 of 621 windows; 67,478 markers in 17 rules that stock blocks break too
   * - power, ir
     - error
     - the workload fails on the final netlist (``STATUS.IDLE still 0 after
       20000 ns``, no stimulus word sent), so no activity was produced
   * - coverage
     - error
     - the workload run on the RTL hits the 150 us watchdog
   * - gatesim
     - fail, 0 of 24
     - every run fails on the synthesized netlist as well as on the final one
   * - record
     - error
     - ``runs/signoff.csv`` has no row yet (a run with ``--record``)

The gate-level runs fail on the synthesized netlist too, so their cause lies
ahead of the layout. Static IR drop was not judged, and the configuration has
no ``power.sources`` yet, so the grid would be fed over every M9 strap.

Second whole sign-off run
=========================

The second whole run (``signoff run signoff/pectolite_sde.toml -j 8
--record``) ran on a layout rebuilt by ``make all`` from commit
``e54a1f2`` (the later commits up to ``c335c21`` change only documents), at
the frozen RTL, with the testbench driving the design's
inputs from module scope and the feed points of the static IR drop set on the
M9 straps. It took 34 minutes and wrote ``runs/signoff.csv``.

The verdict is SIGNOFF FAIL: 27 checks pass and ir fails. frozen, antenna,
rebuilt, levels, faults and record have nothing to judge.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 292 s
   PASS  slack        66 of 66 items passed, 627 s
   PASS  power        7 of 7 items passed, 783 s
   FAIL  ir           0 of 2 items passed, 1172 s
           fail drop/VDD: 13.588 % (at most 3), 95.1 mV at u_ingress.u_fifo0.u_macro (163.681, 206.544)
           fail drop/VSS: 10.197 % (at most 3), 71.4 mV at u_ingress.u_fifo2.u_macro (192.401, 206.544)
   PASS  gatesim      24 of 24 items passed, 1452 s
   PASS  mutants      2 of 2 items passed, 1916 s
   PASS  clocks       27 of 27 items passed, 2027 s

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup slack, SS (func_high / func_low)
     - +25.5 / +10.6 ps
     - +27.7 / +66.6 ps
   * - Hold slack, FF
     - +11.2 ps
     - +12.1 ps
   * - Clock latency, skew (sign-off's figures)
     - 365 ps, 65.7 ps
     - 353 ps, 65.3 ps
   * - Coverage, lines and branches
     - not run (hang)
     - 99.6%, 99.5%
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 18 of 20
   * - gatesim
     - 0 of 24
     - 24 of 24
   * - Power, workload
     - not run
     - 182.2 mW (134.8 mW in the macros)
   * - Static IR drop, VDD / VSS
     - not run
     - 13.6% / 10.2%

The gate-level runs that failed in the first run came from the testbench: a
variable that the environment class wrote through the virtual interface did
not re-evaluate the logic behind it in the simulator, so one gate of the fill
side kept a stale value. With the design's inputs copied onto module
variables, every gate-level run passes from every start state.

The drop is worst at the four FIFO macros under the north edge and in the
rows between them, and it is far larger than the feed pitch alone would
give. It is listed in ``signoff/pending`` while the grid near those macros is
examined. The macros' power in this run includes their own Liberty figures
besides the 2.5 mW that the specification assumes for each, so the drop rests
on more macro current than the specification states.
