Pectolite-SDE integration notes
===============================

``pectolite_sde`` is delivered as a hard block, and the scan channel ASIC
places two of them, one for each channel. This page gives what you need to
place, clock, time, supply and test the block in the chip. The ports and their
behaviour are given in Pectolite-SDE interface, and the outline, regions and
pin edges in Pectolite-SDE specification, section Floorplan.

Placement
---------

The block has five site lanes. Its core is 261.85 x 218.16 um, inside a die of
266.17 x 222.48 um that adds 2.16 um on each side for the pins. This is the
outline of the trial synthesis, fixed at RTL freeze, and its derivation is
given in Pectolite-SDE specification, section Floorplan. Take the outline that
you place from the LEF view, because the layout derives it from the netlist
and a later netlist can round to one row or a few sites more. The 40 x 40 um
square at the southwest corner of the core is the keep-out of the channel
PLL. The block puts no rows, cells, macros, wires or power straps in it.
Site ports are on the west edge, the fill stream on the north edge, and the
ring, scan, reset and select pins on the east edge. The clock pins and
``core_clk_out`` are on the south edge next to the keep-out, so that the PLL
outputs reach them directly. The block routes its signals on M2 to M7, and its supply grid uses
M1, M2 and M5 to M9.

Forwarded core clock
--------------------

``core_clk_out`` is the core clock after the glitch-free mux, driven from the
block's clock root. It runs at the rate that ``core_clk_sel`` selects and
stops low during a switch, together with the core. In scan mode it carries
``scan_clk``. Clock the serializers from it, so that they always run on the
clock of the site ports.

All site port budgets are counted from one reference, the mean arrival of the
core clock at the site port registers (the registers that drive
``site_tx_*`` and ``site_fail`` and those that capture ``site_rx_*``). You
balance the serializer clock, from ``core_clk_out`` through the chip's own
tree, so that it reaches the serializer flops at that mean arrival. The block
holds the skew of its port registers about the mean within its share of
each budget. The serializers' setup and hold times and their clock skew
are on the chip's side of the budget.

You need two figures for each rate mode to build that tree: the delay from
``pll_a_clk`` or ``pll_b_clk`` to ``core_clk_out``, and the mean arrival at
the site port registers from the same pin. The fill and ring budgets need the
mean arrival of ``fill_clk`` and ``ring_clk`` at their port registers, from
their pins.

.. note::

   Open item. These figures come from the timing of the final routed
   database. The layout is routed, but they have not been read from it yet.
   The first whole sign-off run gives only the clocks check's summary
   (latency 365 ps, port skew 44 ps), which does not separate the figures
   above. They will be listed here for F-high and F-low.

Port budgets
------------

The budgets below are the largest external delays that the constraints set on
the ports, in each mode. The smallest is 0 on all ports. Each budget is
counted from the mean arrival of its clock at the block's port registers. For
the site ports that is the reference described above. For the fill stream,
the ring and scan, you take the block's insertion delay from the clock pin to
those registers into account in the chip's clock tree, as for any other
flop of the chip.

===========================================  ==========  ======  ======  ============
Ports                                        Mode        Input   Output  Clock
===========================================  ==========  ======  ======  ============
``site_rx_*``, ``site_tx_*``, ``site_fail``  F-high      320 ps  284 ps  ``core_clk``
``site_rx_*``, ``site_tx_*``, ``site_fail``  F-low       480 ps  425 ps  ``core_clk``
``fill_t*``                                  both        415 ps  415 ps  ``fill_clk``
``ring_in_*``, ``ring_out_*``                both        4 ns    4 ns    ``ring_clk``
``scan_in``, ``scan_out``                    scan shift  5 ns    5 ns    ``scan_clk``
===========================================  ==========  ======  ======  ============

``core_rst_n``, ``fill_rst_n``, ``ring_rst_n`` and ``core_clk_sel`` are
asynchronous. Each enters through a synchronizer, and the block bounds the
path from the pin to its synchronizer itself, so you need not time them.

Supplies
--------

The block's ``VDD`` and ``VSS`` pins are on M9, on the M8 and M9 mesh that
covers the block outside the keep-out. Static IR drop within the block must
stay within 3% of the supply on each rail. The analysis assumes 2.5 mW for
each SRAM macro, an estimate because the macro models are typical only, and
takes the logic's activity from the workload simulation.

The analysis feeds the mesh only from chip-level connection points on the M9
straps, not along each strap, because that is how the chip will supply it.
The points are on every other M9 strap of each net, 43.2 um apart along the
strap, and the ``VSS`` points are staggered from the ``VDD`` points by 21.6
um along the straps. None is over the keep-out. Positions are in um from the
die origin, and ``j`` and ``k`` count from 0.

.. list-table::
   :header-rows: 1

   * - Net
     - x (strap centre)
     - y
     - Points
   * - ``VDD``
     - 28.96
     - 64.8 + 43.2 j, up to 194.4
     - 4
   * - ``VDD``
     - 72.16 + 43.2 k, up to 244.96
     - 21.6 + 43.2 j, up to 194.4
     - 25
   * - ``VSS``
     - 47.36 + 43.2 k, up to 220.16
     - 43.2 + 43.2 j, up to 216.0
     - 25

The same points are set as the supply sources of the sign-off configuration.
You must feed the block at these points, and the chip's bump plan must
confirm them. The chip's drop from the bumps to those points adds to the
block's, so the chip budgets it separately.

.. note::

   Open item. No run record judges the block's static IR drop yet. In the
   first whole sign-off run the power and IR checks ended in an error,
   because the workload simulation failed on the final netlist and produced
   no activity. That run also had no feed points set, so it would have fed
   the grid over every M9 strap. The result with the points above is still
   to come.

Resets and clock select
-----------------------

The three resets are active low and asynchronous at the pin. You can assert
them at any time, alone or together and in any order. Hold each one low for
at least its minimum length, which is given with its derivation in
Pectolite-SDE interface, section Clocks and resets. The lengths are counted in
cycles of the clocks that each reset reaches, so those clocks must run while
the reset is held. No port accepts a transfer while the logic behind it is in
reset.

``core_clk_sel`` selects ``pll_a`` (F-high) at 0 and ``pll_b`` (F-low) at 1.
You can change it at any time, including under traffic. A switch takes about eight
cycles of the slower clock, during which ``core_clk_out`` is held low, and a
select pulse shorter than a switch can be ignored or acted on after the switch
in progress ends. Keep both PLL outputs running while the select can change,
because each leg of the mux is stopped and started by flops on its own clock.
The serializers must follow the port budgets of the mode that the select
chooses.

Scan
----

======================  =========  ==============================================
Port                    Direction  Use
======================  =========  ==============================================
``scan_mode``           in         Static. Held at 1 for the whole test, when
                                   every flop is clocked by ``scan_clk`` and both
                                   PLL legs are off
``scan_en``             in         Shift enable, also the test enable of all
                                   clock gates
``scan_clk``            in         100 MHz scan clock
``scan_in[15:0]``       in         Chain inputs
``scan_out[15:0]``      out        Chain outputs
======================  =========  ==============================================

The block has 16 chains of about equal length, stitched by location in the
layout. The chains invert, since the scan flops have only an inverted output.
The chain order and the inversion of each chain come from the scan insertion
of the final netlist. The reset synchronizers are not on the chains.

Hand-off views
--------------

The Makefile builds these views from the final routed database.

========================  ==================================================================
View                      Contents
========================  ==================================================================
GDS                       The block's layout, merged with the standard cells and SRAM macros
LEF                       Abstract with outline, pins, routing obstructions and the M9
                          supply pins
Liberty                   Timing model of the block at the slow and fast corners, for
                          F-high and for F-low
Netlist                   Verilog netlist of the final layout, with the scan chains
SPEF                      Parasitics extracted from the final layout
SDC                       Constraints for ``func_high``, ``func_low`` and ``scan_shift``
========================  ==================================================================

Timing in the Liberty views rests on the typical-only SRAM models, and the
macro paths in it are estimates. Until the block signs off, the views are
built from the best routed database, and the README states that the block is
not signed off.
