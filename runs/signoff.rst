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
