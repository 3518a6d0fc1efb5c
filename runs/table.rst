Runs
====

Timing is setup at the slow corner (SS, 0.63 V, 100 C) in func_high, with
ideal clocks, scan flops, clock gates, derates and uncertainty, and wires
estimated from placement. SRAM timing rests on the typical-only fakeram views
with the SDC's 10% derate, so every figure here is an estimate. Area is
standard cells at the scan flops' size, macros aside.

.. list-table::
   :header-rows: 1

   * - Run
     - SITES
     - Stage reached
     - Logic cells
     - Cell area (um2)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Record
   * - First synthesis of the full RTL
     - 2 to 5
     - synthesis
     - 41,215 to 73,477
     - 12,757 at 4 lanes
     -
     - -120 (estimate)
     -
     - `trial_synthesis.rst`
   * - Synthesis after the lane and engine updates
     - 2 to 5
     - synthesis
     - 40,098 to 71,764
     - 12,560 at 4 lanes
     -
     - 0 to +3 (estimate)
     -
     - `trial_synthesis.rst`
   * - Placement without setup repair
     - 4
     - detailed placement
     - 63,525
     - 13,505
     - 61.5%
     - -185.5
     - -40,859
     - `placement.rst`
   * - Placement with setup repair
     - 4
     - detailed placement
     - 63,903
     - 13,340
     - 61.5%
     - +44.3
     - 0
     - `placement.rst`
   * - Placement with setup repair
     - 5
     - detailed placement
     - 73,963
     - 15,720
     - 61.4%
     - +23.4
     - 0
     - `placement.rst`
