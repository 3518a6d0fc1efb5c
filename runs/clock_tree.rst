Clock tree and hold repair
==========================

The clock tree stage (``make cts``) starts from the 5-lane placement. The
clock mux legs, the OR3, the test clock muxes and the ``core_clk_out`` driver
are placed in the lowest rows just east of the PLL keep-out, under the clock
pins, and are kept from resizing. The tree is built of SLVT buffers whose rise
and fall delays differ by under 1 ps in the SS tables (``BUFx4``, ``BUFx6f``,
``BUFx10``, ``BUFx12``, root ``BUFx12f``), with a skew bound of 30 ps and a
slew aim of 60 ps at SS. Clock wires are estimated on M5. The 23 macro clock
pins are disconnected before the tree is built and hung on the register tree
after it, each by its own buffer beside the pin, fed from the input of the
nearest leaf buffer. The constraints are then read again with the tree built,
setup and hold are repaired at the slow and the fast corner, and the trunk
nets get a rule of double spacing (double width is dropped, see
``routing.rst``).

Timing is read by ``flow/report_timing.tcl`` in each mode as sign-off reads
the constraints (``scan_en`` held in the functional modes), with placement
parasitics.

First tree: scan shift hold
---------------------------

The flow repairs in func_high, where ``scan_clk`` has no clock. The first tree
met hold in func_high but failed it in scan shift and, on one chain link, in
func_low:

.. code-block:: text

   == scan_shift, cts, placement parasitics
   slow  setup WNS   172.0 ps  TNS        0.0 ps   hold WNS  -306.1 ps  TNS   -5408.0 ps
   Startpoint: u_clock_mux.u_leg_b_sync.stage2$_DFF_P_
   Endpoint: g_lane[2].u_lane.u_fifo.g_entry[28].entry_word[19]$_DFF_P_     -306.13   slack (VIOLATED)
   == func_low, cts, placement parasitics
   slow  setup WNS    64.6 ps  TNS        0.0 ps   hold WNS    -4.1 ps  TNS      -4.1 ps

The tree builder balanced the clock mux flops against the core registers with
a chain of 14 buffers on the ``pll_a`` and ``pll_b`` side of their test clock
muxes. In scan shift these flops take ``scan_clk`` through the other input of
the same muxes, about 300 ps ahead of the core tree, and every chain link from
one of them into a core flop missed hold. The fill and ring registers are
ahead of the core tree in scan shift too (fill tree 305 ps, ring tree 204 ps,
core tree about 400 ps), so functional paths from the ring into the core
registers missed hold by up to 133 ps at SS. The SDFH hold arcs on D are not
conditioned away by ``scan_en`` = 1 in the timer.

A hold repair in scan shift alone, on the first tree, buried those crossings in
hold buffers and broke their functional bound: ``u_config.u_ring_node.address``
to ``u_config.u_regs.log_word`` then missed the 709.2 ps crossing bound by
367 ps in both functional modes. That repair was dropped.

Fix: the tree builder now also gets ``scan_clk`` as a clock (scan mode and
``scan_clk`` are freed for the tree step only), so that the scan-only
branches into the test clock muxes are balanced against the core tree. The
clock mux flops are stitched together at the head of the core domain's first
chain, so that only one link runs from them into core flops. A short hold
repair in scan shift follows the tree (``flow/repair_scan_hold.tcl``).

Macro clock pins
----------------

The first hanging rule took the nearest net that clocked any register, which
included nets that clocked only clock gates, four levels above the leaves.
``u_rsched0`` was then clocked 106 ps after the mux, against about 300 ps for
the registers. Nets that clock only gates are no longer taken.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - func_high setup SS (ps)
     - func_high hold FF (ps)
     - scan_shift hold SS (ps)
     - Hold buffers
   * - First tree
     - -7.3
     - +2.9
     - -306.1
     - 11,935
   * - Scan repair alone
     - -367.2
     - +10.0
     - +22.2
     - 11,935 + 417
   * - ``scan_clk`` in the tree builder, macros on leaves
     - -11.7
     - +10.0
     - +15.0
     - 10,009 + 578
   * - The same, stacked macros apart, after the last RTL updates
     - +0.5
     - +8.9
     - +10.0
     - 10,649 + 256

The register tree of ``core_clk`` has about 1,940 buffers and a depth of 11
to 17 stages. In the last tree the builder reports 372 to 400 ps from the
``pll_a_clk`` port to the registers at SS, mux included, and a spread of
about 73 ps over all edges by the timer, derates included. The insertion
target of 380 ps is missed by about 20 ps at the latest register.

Pulse width
-----------

The low pulse of ``core_clk`` at the registers is 303 to 306 ps at SS against
the 350 ps minimum (slack -44 to -47 ps, with 35 ps of reconvergence credit):

.. code-block:: text

   Pin: g_lane[3].u_lane.u_fifo.g_entry[13].entry_word[6]$_DFF_P_/CLK
   354.60  clock core_clk (fall edge)       433.75  clock network delay (propagated)
   709.20  clock core_clk (rise edge)       349.76  clock network delay (propagated)
    35.17  clock reconvergence pessimism
   350.00  required pulse width (low)       305.79  actual pulse width     -44.21  slack (VIOLATED)

Falling edges reach the registers about 45 ps later than rising ones at SS
before derates: 18 ps in the ICG and OR3 of the mux, the rest spread over the
buffer stages and the clock gates of the tree. A walk along one clock path
without derates put 15 ps of that difference in the OR3x2 alone (rise 68.3 ps,
fall 85.2 ps at its output). An inverter and a NAND2 after the OR3 took the
difference from 16.5 ps to 7.6 ps at their output, but added 38 ps of
insertion and left the timer's figure at -41 ps, so they were not kept.

The sign-off run passed its slack check, pulse width included, and its
clocks check on the final layout, so the figure above, read with
``report_check_types -min_pulse_width`` on placement estimates, is not what
sign-off measures. The project's own pulse-width script has not been run on
this layout.
