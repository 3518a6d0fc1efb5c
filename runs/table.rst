Runs
====

Up to placement, timing is setup at the slow corner (SS, 0.63 V, 100 C) in
func_high, with ideal clocks, scan flops, clock gates, derates and
uncertainty, and wires estimated from placement. From the clock tree on, it is
the worst of func_high and func_low with propagated clocks: setup at SS, hold
at FF, and hold in scan_shift at either corner, on placement estimates (tree),
global routes, or extracted wires (route and later). SRAM timing rests on the
typical-only fakeram views with the SDC's 10% derate, so every figure here is
an estimate. Area is standard cells at the scan flops' size, macros aside, up
to placement, and the design area with macros from the tree on.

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
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Record
   * - First synthesis of the full RTL
     - 2 to 5
     - synthesis
     - 41,215 to 73,477
     - 12,757 at 4 lanes
     -
     - -120 (estimate)
     -
     -
     -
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
     -
     -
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
     - 
     - 
     - 
     - `placement.rst`
   * - Placement with setup repair
     - 4
     - detailed placement
     - 63,903
     - 13,340
     - 61.5%
     - +44.3
     - 0
     - 
     - 
     - 
     - `placement.rst`
   * - Placement with setup repair
     - 5
     - detailed placement
     - 73,963
     - 15,720
     - 61.4%
     - +23.4
     - 0
     - 
     - 
     - 
     - `placement.rst`
   * - First clock tree
     - 5
     - clock tree
     -
     -
     - 62.2%
     - -7.3
     - -25.3
     - -306.1 (scan_shift)
     -
     -
     - `clock_tree.rst`
   * - ``scan_clk`` in the tree builder
     - 5
     - global route
     -
     - 35,500 with macros
     -
     - +8.2
     - 0
     - +10.1
     - 0
     -
     - `clock_tree.rst`
   * - First detailed route
     - 5
     - detailed route
     -
     -
     - 63%
     - +11.4 (wires not read)
     - 0
     - not read
     -
     - 12
     - `routing.rst`
   * - Macro stack gap, routed hold repair
     - 5
     - final, GDS
     -
     - 35,824 with macros
     - 63%
     - +2.2
     - 0
     - +12.9
     - 0
     - 0
     - `routing.rst`
   * - After the last RTL updates, to sign-off
     - 5
     - final, GDS
     -
     - 36,012 with macros
     - 63%
     - +5.9
     - 0
     - +11.9
     - 0
     - 0
     - `routing.rst`
   * - Frozen RTL, second whole sign-off
     - 5
     - final, GDS, sign-off
     - 72,249
     - 36,154 with macros
     - 63.7%
     - +27.7 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 0
     - 0
     - `signoff.rst`
   * - Denser grid at the FIFO macros (scratch)
     - 5
     - final, IR drop
     -
     -
     -
     - -38.6 (func_low)
     -
     - +12.5
     - 0
     - 0
     - `ir_drop.rst`
   * - Balanced mux cells and a shallower tree (scratch)
     - 5
     - final
     -
     -
     -
     - -38.5, +16.7 with the repair reordered
     -
     - +12.3
     - 0
     - 0
     - `clock_pulse.rst`
   * - Run 1: one set of constraints per mode, repair one mode a session
     - 5
     - final
     - 
     - 
     - 
     - -136.9 (func_low)
     - 
     - +27.9
     - 
     - 
     - `repair_modes.rst`
   * - Run 2: repair of all three modes in one session
     - 5
     - final, clock check
     - 
     - 
     - 
     - +35.5
     - 0
     - +10.8
     - 
     - 0
     - `repair_modes.rst`, `clock_pulse.rst`
   * - Run 3: a buffer of its own for each design clock gate
     - 5
     - final, clock check
     - 
     - 
     - 
     - +42.1
     - 0
     - +8.1
     - 
     - 0
     - `clock_pulse.rst`
   * - E1 to E7: tree variants (scratch)
     - 5
     - final, clock check
     - 
     - 
     - 
     - +17 to +47
     - 0
     - +10 to +11
     - 
     - 0
     - `clock_pulse.rst`
   * - Run 4: macros on the tree, chains by clock net, NOR3x1 join
     - 5
     - final, clock check
     - 
     - 
     - 
     - +41.1
     - 0
     - +12.1
     - 
     - 0
     - `clock_pulse.rst`, `hold_buffers.rst`
   * - Run 5: macros on the tree, chains by clock net
     - 5
     - final, clock check, hold census
     - 
     - 
     - 
     - +47.5
     - 0
     - +11.6
     - 
     - 0
     - `clock_pulse.rst`, `hold_buffers.rst`
   * - Denser power grid, single feed points (scratch, 5 threads)
     - 5
     - final, power, IR, DRC, LVS
     - 
     - 
     - 
     - +41.5
     - 0
     - +11.0
     - 148 (139 on M6)
     - 0
     - `ir_drop.rst`
   * - Runs 6 to 8: grid, shift enable tree, macro rounding
     - 5
     - final, clock check, electrical
     -
     -
     -
     - +23.9 to +45.2
     - 0
     - +11.3 to +11.9
     -
     - 0
     - `clock_pulse.rst`
   * - ``make signoff`` of ``a7e2545`` (exceptions failed)
     - 5
     - final, GDS, views, sign-off
     -
     -
     -
     - +28.1 (sign-off)
     - 0
     - +11.6 (sign-off)
     -
     - 0
     - `release.rst`
   * - Release 1.0: ``make signoff`` of ``ec6657b`` from a clean checkout
     - 5
     - final, GDS, views, sign-off, project checks
     - 72,380
     - 16,635 logic cells
     - 
     - +45.2 (sign-off)
     - 0
     - +11.0 (sign-off)
     - 
     - 0
     - `release.rst`
   * - Testbench time scale and weaknesses
     - 5
     - testbench, mutants, coverage
     -
     -
     -
     -
     -
     -
     -
     -
     - `testbench.rst`
   * - Global route layer adjustment and keep-out corner blockage
       (rebuilds from the release 1.0 databases, 4 threads)
     - 5
     - global route to routed repair
     -
     -
     -
     - +37.5 to +45.9
     - 0
     - +3.9 to +12.1
     - 119 to 1 (146 to 3 after repair)
     - 0
     - `routing_overflow.rst`
   * - Scripted trunk, versions 1 to 11 on the release 1.0 placement
     - 5
     - tree (all), final and clock check (versions 2, 8 and 11)
     -
     -
     -
     - -1.4 to +10.4 (routed versions 8 and 11)
     - -2.0 (version 11)
     - -3.4 to +1.2 (routed versions 8 and 11)
     -
     -
     - `clock_trunk.rst`
   * - Scripted trunk version 11 on the placement of run 8
     - 5
     - tree
     -
     -
     -
     -
     -
     -
     -
     -
     - `clock_trunk.rst`
   * - ``make signoff`` of ``4c9ae47`` (global route at 20%)
     - 5
     - final, GDS, views, sign-off, project checks
     - 72,380
     -
     -
     - +48.6 (sign-off)
     - 0
     - +11.5 (sign-off)
     - 28 (flow log)
     - 0
     - `release.rst`
   * - Release 1.1: ``make signoff`` of ``2a4799b`` from a clean checkout
     - 5
     - final, GDS, views, sign-off, project checks
     - 72,380
     - 16,682 logic cells
     -
     - +56.4 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 1 (flow log)
     - 0
     - `release.rst`
   * - Router probe: trunk version 11's global route routed again with a
       0.16 um rule on M6 and M7, and extracted as sign-off extracts
     - 5
     - detailed route (no timing)
     -
     -
     -
     -
     -
     -
     -
     - 0
     - `clock_trunk.rst`
   * - Second trunk plan, reviewed with version 11's stage costs; not built
     - 5
     - plan (insertion about 397 ps at SS by count)
     -
     -
     -
     -
     -
     -
     -
     -
     - `clock_trunk.rst`
   * - Power check of release 1.1 (181.42 mW at TT), with its split by class,
       unit, macro and register group
     - 5
     - power (sign-off check alone)
     -
     -
     -
     -
     -
     -
     -
     -
     - `power.rst`
   * - Power trials 1 to 7: clock gates on all 23 macro clock pins, placed
       in synthesis, before the tree, after the tree or on the routed layout
     - 5
     - final
     -
     -
     -
     - +2.0 to +43.3 (flow)
     -
     - +10.3 to +12.7 (flow)
     -
     - 0
     - `power.rst`
   * - Power trial 8: the plan's six gates behind their leaf buffers on the
       routed release 1.1 layout (168.58 mW)
     - 5
     - final, power
     - 72,380
     -
     -
     - +39.9 (flow)
     -
     - +12.5 (flow)
     - 1 (flow log)
     - 0
     - `power.rst`
   * - Release 1.2: ``make signoff`` of ``9fcb632`` from a clean checkout
       (168.58 mW)
     - 5
     - final, GDS, views, sign-off, project checks
     - 72,189
     - 16,705 logic cells
     -
     - +56.4 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 1 (flow log)
     - 0
     - `release.rst`
   * - Release 1.2 again on a new machine: ``make signoff`` of ``05b5099``
       from a clean checkout, then ``signoff run --release`` (168.58 mW,
       figures equal to the release's)
     - 5
     - final, GDS, views, sign-off, project checks, release run
     - 72,189
     - 16,705 logic cells
     -
     - +56.4 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 1 (flow log)
     - 0
     - `release.rst`
   * - Release 1.3: ``make signoff`` of ``02753ed`` from a clean checkout,
       release 1.2's layout byte for byte, then ``signoff run --release``;
       hand-off views with the scan reference of sign-off (168.58 mW)
     - 5
     - final, GDS, views, sign-off, project checks, release run, view checks
     - 72,189
     - 16,705 logic cells
     -
     - +56.4 (sign-off)
     - 0
     - +12.1 (sign-off)
     - 1 (flow log)
     - 0
     - `release.rst`, `clock_latency.rst`
   * - Release 1.4: ``make signoff`` of ``dffb6a7`` from a clean checkout,
       a new layout of the mended RTL with the forwarded clock fed from the
       mux output (168.22 mW)
     - 5
     - final, GDS, views, sign-off, project checks, release run
     - 72,971
     - 16,637 logic cells
     -
     - +43.4 (sign-off)
     - 0
     - +11.3 (sign-off)
     - 1 (flow log)
     - 0
     - `release.rst`, `design_faults.rst`
   * - C1: release 1.4's RTL laid out from its own netlist, the macro clock
       gates in the tree from the start
     - 5
     - final
     -
     -
     -
     - +15.1 (routed repair)
     - 0
     - +11.3 (routed repair)
     - 0 (flow log)
     - 0
     - `clock_bar.rst`
   * - C5: C1 with repeaters on the two tree wires of over 20 ps
     - 5
     - final
     -
     -
     -
     - +39.1 (routed repair)
     - 0
     - +12.4 (routed repair)
     - 0 (flow log)
     - 0
     - `clock_bar.rst`
   * - Release 1.5: ``make signoff`` of ``ba95634`` from a clean checkout,
       C5 with six clock cells resized by ECO; every clock figure within
       release 1.3's (168.52 mW)
     - 5
     - final, GDS, views, sign-off, project checks
     - 72,971
     - 16,653 logic cells
     -
     - +35.5 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 0 (flow log)
     - 0
     - `release.rst`, `clock_bar.rst`
