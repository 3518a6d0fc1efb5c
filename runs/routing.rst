Routing, hold repair on the routed layout and hand-off
======================================================

The routed layout comes from ``make final``: global route with setup and hold
repair in func_high, a hold repair in scan shift on the global routes,
detailed route on M2 to M7, filler cells, a hold repair on extracted wires in
func_high and then in scan shift (``flow/eco_hold.tcl``), the final database,
the GDS merge and ``build/pectolite_sde/final.def``. From synthesis to GDS the
flow takes about five minutes on 8 threads.

Timing in every stage record is read on the saved database of the stage in a
session of its own, as sign-off reads the constraints. After routing the
wires are extracted, written as SPEF and read back.

Macro pins at stacked macros
----------------------------

The first detailed route ended with 12 violations, all on M4 at the pin edge
of a macro whose neighbour in the stack sat right above it:

.. code-block:: text

   violation type: Short
     srcs: net:_031883_ inst:u_engine.u_tables.u_tsched1.u_macro
     bbox = (222.7560, 49.0080) - (222.8400, 49.0320) on Layer M4
   violation type: Metal Spacing
     srcs: net:_030603_ inst:g_lane\[0\].u_lane.u_fail_log.u_macro
     bbox = (60.5320, 136.3200) - (60.5560, 136.3680) on Layer M4
   [WARNING DRT-9910] 12 violations are left after 13 rounds; this layout does not close.

The top pin of the lower macro had no way out past the upper macro's
obstruction. Stacked macros now keep a gap of four rows (1.08 um), and the
route closes with no violation.

Timing read without wires
-------------------------

The first reports of the routed layout showed hold misses of -38.8 ps at FF
at the fail log inputs and -133.9 ps in scan shift, which the repair on the
routed layout did not see. Extraction alone leaves the timer without wires
until the SPEF is read back (LPN-0014), so those reports timed the layout with
no wire load at all. The reports now write and read the SPEF. The repair on
the routed layout extracts every net exactly, since the quick reading of most
nets put the clock leaves about 90 ps later at FF.

Clock trunk rule
----------------

With double width and double spacing the router wrote 27,104 um of trunk
wire as tapers of the least width (DRT-9919, DRT-9973), because the cuts
under a wide wire must be as wide as the metal. The trunk rule is now double
spacing at the least width.

Repair on the routed layout
---------------------------

The first repair on the routed layout used ``repair_routed_timing``, whose
own extraction read the layout about 56 ps more kindly than a fresh session
with the SPEF read back: after the RTL update it reported +28.5 ps of setup
slack in func_high where the stage report and, on the layout before, the
sign-off timer found -27.3 ps (``u_core_reset_sync.stage2`` to
``u_config.u_regs.loops[0]``, a path through six hold buffers). The repair now
extracts, reads the SPEF back, repairs setup with a 10 ps margin without
moving cells, then hold, and routes the changed nets again. On that layout it
took func_high from -27.3 ps to +18.8 ps by resizing four cells.

Results
-------

Setup at SS and hold at FF, worst of func_high and func_low, and hold in
scan shift at either corner. The first rows are the layout before the last
RTL updates, the others the layout that went to sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - scan_shift hold WNS (ps)
     - Overflow
     - Router violations
   * - Detailed route, extracted (before the RTL updates)
     - -30.7
     - -51.8
     - +0.6
     - +0.6
     -
     - 0
   * - Hold repair on the routed layout (before the RTL updates)
     - +2.2
     - 0
     - +12.9
     - +12.9
     -
     - 0
   * - Clock tree, placement parasitics
     - +0.5
     - 0
     - +8.9
     - +10.0
     -
     -
   * - Global route
     - -5.1
     - -5.1
     - +10.3
     - +10.3
     - 0 (73 edges over the adjusted capacity, all with free tracks)
     -
   * - Detailed route, extracted
     - +1.2
     - 0
     - -3.7
     - -3.7
     -
     - 0
   * - Repair on the routed layout
     - +5.9 (func_low), +17.7 (func_high)
     - 0
     - +11.9
     - +11.9
     -
     - 0

Before the RTL updates the worst setup path in both functional modes ran from
the fill stream input ``fill_tlast``, which carried eight hold buffers
(320 ps), so func_high and func_low read the same slack.

Global route uses 41% of M6, the busiest layer, and 25% of all tracks. The
design area is 36,012 um2 (63% of the core). Hold buffers were added at every
step that saw new parasitics: 10,649 after the tree, 256 in scan shift after
the tree, 4,368 and 2,264 after global route, and 2,636 and 2,803 on the
routed layout, 22,976 in all against the plan's 13,000. Each step pads every
end to the 10 ps margin under its own parasitics, which is where most of the
excess comes from.

``drt::check_drc`` on the saved layout reports one marker that the router
does not count: an end-of-line keep-out on M2 between a VSS rail and the PLL
keep-out at (42.16, 2.16).

Sign-off on the layout before the RTL update
--------------------------------------------

``signoff run --only slack,electrical,clocks,placement,routing`` passed
placement (4 of 4 items), electrical (19 of 19), slack (63 of 63, with
setup at +0.95 ps in func_high at SS and hold at +29.0 ps) and routing (5 of
5). The clocks check had not ended after 25 minutes and was stopped, so that
the whole run could start on the final layout.
