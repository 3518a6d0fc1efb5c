Timing repair in all three modes at once
========================================

The functional constraints used to leave ``scan_en`` free in the flow and
hold it at 0 only in sign-off, so the layout was repaired against
constraints that were not the ones handed off. With that branch removed, the
flow, the project's checks and sign-off read the same three SDCs, and the
flow repaired one mode a session: func_high in the tree step, scan_shift hold
after it, and on the routed layout scan_shift, func_high and func_low in
turn.

First run
---------

The first build with one set of constraints per mode (run 1 in
``runs/table.rst``) missed setup at every stage:

.. code-block:: text

   == func_high, cts, placement parasitics
   slow  setup WNS  -123.4 ps  TNS   -10656.7 ps   hold WNS    15.5 ps
   == func_low, cts, placement parasitics
   slow  setup WNS  -201.3 ps  TNS     -201.3 ps   hold WNS    15.5 ps
   == func_low, eco, extract parasitics
   slow  setup WNS  -136.9 ps  TNS     -136.9 ps   hold WNS    27.9 ps

Two causes were found in the paths:

- The scan_shift hold repair ran with only scan_shift loaded, where every
  setup path has 10 ns. For the removal check from
  ``u_core_reset_sync.stage2`` into the ring copy of the core reset
  (-54.7 ps), it put five BUFx4 hold buffers straight after the
  synchronizer, ahead of the whole reset fanout. The path from there to the
  site port gates (``site_tx_valid[0]``) then missed func_high setup by
  123.4 ps.
- In func_low the pll_a control flops of the clock mux reach core flops
  through scan links (``u_select_sync.stage1`` into a lane FIFO flop's SI),
  and no constraint bounded that crossing, so it was timed as a synchronous
  path from pll_a into core_clk on pll_b (-201.3 ps).

Fix
---

The functional SDCs bounded the unselected PLL domain against ``core_clk`` in
both directions with ``set_max_delay -ignore_clock_latency`` and a hold false
path, as every other crossing. Once the chains were stitched by clock net
(``runs/hold_buffers.rst``), no scan link joined those flops to core flops,
the whole sign-off run of ``a7e2545`` failed its exceptions check on these
eight lines alone (they matched no path in any mode), and they were removed. ``flow/repair_modes.tcl`` reads func_high,
func_low and scan_shift as modes, each at the slow and the fast corner (six
scenes), and repairs setup, then hold, in one session after the tree, after
global route and on the routed layout. Setup repair keeps the existing hold
buffers and leaves the clock tree's cells alone.

.. list-table::
   :header-rows: 1

   * - Stage
     - func_high setup SS (ps)
     - func_low setup SS (ps)
     - Hold FF, every mode (ps)
   * - Tree, before repair (run 2)
     - -51.5
     - +71.4
     - -74.6
   * - Tree, after repair
     - +20.0
     - +20.0
     - +9.4
   * - Global route, after repair
     - +18.5
     - +36.7
     - +10.1
   * - Routed layout, after repair
     - +35.5
     - +47.4
     - +10.8

The reports of each stage (``build/pectolite_sde/repair_*.log``) print the
six scenes before and after repair. A repair session takes about one minute
after the tree and three on the routed layout, at eight threads.

Not checked here: sign-off's own slack check on this layout. The clock tree
figures of run 2 are in ``runs/clock_pulse.rst``.
