Static IR drop at the FIFO macros
=================================

The second whole sign-off run failed its static IR drop check at 13.6% on VDD
and 10.2% on VSS, against 3%:

.. code-block:: text

   fail drop/VDD: 13.588 % (at most 3), 95.1 mV at u_ingress.u_fifo0.u_macro (163.681, 206.544)
   fail drop/VSS: 10.197 % (at most 3), 71.4 mV at u_ingress.u_fifo2.u_macro (192.401, 206.544)

Cause
-----

The sign-off check gives each FIFO macro its Liberty power under the
workload plus the 2.5 mW that the specification assumes, 9.66 mW or 13.8 mA
each, and about 6.4 mW to each other macro. The four FIFO macros therefore
draw 55 mA in a strip of 50 x 28 um at the north edge. Every layer near them
was too sparse for that current: one 0.12 um M5 strap over each 8.36 um macro
served all 18 of its M4 pins, the M7 straps stood 21.6 um apart, no VDD M8
strap ran above y = 201.76 um, and the M8 and M9 straps were 1.6 um wide at a
pitch of 21.6 um. Setting one layer's resistance near zero at a time showed
that no single via or layer carried the drop.

Feed model
----------

The grid is fed at single points on the M9 straps, one for each bump of the
chip, and not along the straps. Sign-off takes each point as a square as
wide as the strap under it. A scratch build had modelled each bump as seven
points over 16 um of strap, a pad that no plan states, and that model is not
used. The points keep the
former pattern: each net's points repeat every 43.2 um in x and y, and the
VSS pattern is offset by 21.6 um in both axes and lies on the nearest VSS
strap, 3.2 um west. ``scripts/power_sources.py`` now writes the sources from
the routed DEF by that rule. It gives the same 29 VDD points and the same 25
VSS points as before, and adds four VSS points on the strap at x = 4.16 um
(y = 86.4 to 216.0 um), which the former list left out with no stated
reason. They lie in the lane region, far from the FIFO macros.

Development estimates
---------------------

Grids were compared with OpenROAD's ``analyze_power_grid`` in a scratch
script: the routed layout of ``890dfe5`` with its grid rebuilt by pdngen,
the instance power of the scratch build's sign-off power run plus 2.5 mW on
each macro (180.8 mW), the kit's sheet and cut resistances, and the points
above as 1.6 um squares. On the layout of the second whole run it read
13.56% on VDD, against sign-off's 13.59%. Only the sign-off figures below
count.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
   * - Committed grid
     - 13.56%
     -
   * - Scratch build's grid (M8 and M9 1.6 um at 5.4 um)
     - 3.29%
     -
   * - M8 and M9 2.0 um at 7.2 um, M7 at 10.8 um, scratch build's FIFO grid
     - 3.17%
     -
   * - The same with M7 at 5.4 um over the whole core
     - 3.07%
     -
   * - The same with M6 at 1.35 um and M7 at 2.7 um over the FIFO macros
     - 2.97%
     - 3.38%
   * - FIFO grid with a halo of 8 um to cover the channels
     - pdngen stops (PDN-0179)
     -
   * - Core M5 at 2.7 um, M8 at 6.0 um, dense FIFO grid (as committed)
     - 2.17%
     - 1.79%
   * - As committed, with the scratch build's FIFO grid
     - 2.69%
     - 2.18%

With the wider mesh the drop at 3.17% still had no single cause: with M9, M8,
M7 or M5 and M6 near zero resistance it fell to 1.84%, 2.13%, 2.00% and 1.96%,
and with V8 near zero only to 3.03%. Denser M7 gained little. The worst cells
were now the FIFO macros' clock buffers (``BUFx16f``) in the top rows of the
channels beside them, 22 mV down. The rows there end in the macro halo,
which also removes the core's M5 straps, so these buffers sat 4 um from the
nearest strap and drew their current along the 0.018 um rails. M5 straps at
2.7 um over the whole core took that to 15 mV.

Fix
---

The grid in ``flow/pdn.tcl`` now has:

* M8 and M9 straps of 2.0 um, the largest width the rules allow, at 6.0 and
  7.2 um. The M9 pitch divides 43.2 um, so every point lies on a strap of
  its net.
* M7 straps at 10.8 um instead of 21.6 um, and M5 straps at 2.7 um instead of
  5.4 um.
* A grid of its own over each ``fakeregfile_64x64``: M5 at 1.08 um, M6 at
  1.35 um and M7 at 2.7 um, joined down to the M4 pins and up to M8.

The straps now take 17.1% of the M5 track length (8.2% before) and 13.5% of
the M7 track length (6.5% before), counted as the track that a least-width
wire cannot use beside a strap. Of the 4,096 M7 tracks over the core, 387
are blocked over the whole core height (231 before), and 765 over some part
of it (275 before), most of those over the FIFO macros.

Result
------

The flow built the layout with this grid at ``6ab01d4``, at five threads
(``make final FLOW_CORES=5``), and ``signoff run --only power,ir -j 4``
judged it, with these items:

.. code-block:: text

   PASS  power        7 of 7 items passed, 440 s
   FAIL  ir           2 of 4 items passed, 702 s
   pass drop/VDD: 2.3847 % (at most 3), 16.7 mV at clkbuf_macro_20 (162.432, 191.43)
   pass drop/VSS: 1.7971 % (at most 3), 12.6 mV at u_ingress.u_fifo3.u_macro (200.761, 206.496)
   fail pending/drop/VDD: nothing fails under the pending row pectolite_sde:ir:drop/VDD: remove the row
   fail pending/drop/VSS: nothing fails under the pending row pectolite_sde:ir:drop/VSS: remove the row

Both drops pass, and the two rows are taken out of ``signoff/pending``. The
flow then built the layout again from the same inputs, to the same DEF byte
for byte, and ``--only power,ir,slack,electrical -j 4`` passed ir with the
rows removed (2 of 2 items) and slack (66 of 66 items, setup +46.3 ps and
hold +10.7 ps).

The worst VDD cells are the FIFO macros' clock buffers in the row just below
``u_fifo0``, and the FIFO macros themselves read 12 to 14 mV on VDD. Sign-off
models each point as a square as wide as its strap, so the wider M9 straps
also widened each contact from 1.6 to 2.0 um. The estimates above kept 1.6
um squares and still passed.

The same flow at the same commit and thread count with the former grid gives
the comparison of timing and routing. Timing is the flow's own report after
the repair on the routed layout (setup at SS, hold at FF).

.. list-table::
   :header-rows: 1

   * - Figure
     - Former grid
     - This grid
   * - VDD drop
     - 13.59% (second whole run)
     - 2.38%
   * - VSS drop
     - 10.20% (second whole run)
     - 1.80%
   * - Power
     - 182.2 mW (second whole run)
     - 182.8 mW
   * - Setup, func_high / func_low
     - +35.5 / +47.4 ps
     - +41.5 / +49.9 ps
   * - Setup, scan_shift
     - +345.1 ps
     - +282.0 ps
   * - Hold, functional / scan_shift
     - +10.8 / +10.8 ps
     - +11.0 / +9.3 ps
   * - Router violations
     - 0
     - 0
   * - Global route overflow (M6)
     - 146 (139)
     - 148 (139)
   * - Signal wire length
     - 902,475 um
     - 904,632 um
   * - Track length taken on M5 / M7
     - 8.2% / 6.5%
     - 17.1% / 13.5%

The router's own check of the saved layout (``make check-route``) passes. Its
one marker, between a VSS rail and the keep-out's M2 obstruction, is not
counted, and the router reported the same one with the former grid.

``signoff run --only drc,lvs -j 4`` on the same layout passed both. The
deck ran on 125 of the die's 621 windows, one of them over ``u_fifo1`` and
four at the edges of the FIFO row, with no judged marker. It left 160,593
markers unjudged in the 16 rules that stock blocks break too, against 68,023
in the second whole run. Most of them are the via-width rules
(``V7.M8.AUX.2``, ``V4.M5.AUX.2`` and the like), which mark every via into a
strap wider than the via, and the added straps carry many more vias.

The same run failed electrical on 129 scan-enable pins over the 0.32 ns slew
limit (worst 0.463 ns at ``g_lane[3].u_lane.u_deframer.frame_word[58]``, SE)
and on ``ring_rst_n``, which reaches logic with no port buffer.
The layout with the former grid, from the same commit and thread count,
fails both the same way (92 pins over, worst 0.455 ns at the same pin), so
neither comes from the grid, but the denser grid adds 37 pins to the slew
misses on the scan-enable tree. They are left to the scan-enable buffering.

Not checked: the layout at the flow's own eight threads, the clocks check,
current density in the grid, which sign-off does not judge, and the chip's
drop from its bumps to the points.
