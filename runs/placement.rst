Placement at full size
======================

The synthesized netlist was taken through the floorplan, pins, macro
placement, power grid, scan swap, timing-driven global placement, chain
stitching, repair and detailed placement (``make place``). The whole run takes
about one minute on 8 threads, of which global placement is 11 s and repair
10 s. Timing is read at SS in func_high with ideal clocks and placement
parasitics, by ``flow/report_place.tcl``.

First placement
---------------

The flow's placement stage repairs only slew, capacitance and fanout, and the
first placement at 4 lanes missed the clock by far:

.. code-block:: text

   WNS -170.3 ps, TNS -22205.7 ps, failing endpoints 298
    -170.3 ps   163  u_engine -> u_engine
                     u_engine.u_sequencer.slot[0]$_DFFE_PP_/QN -> u_engine.u_sequencer.next_advance[5]$_DFFE_PP_/D
     -98.3 ps   130  g_lane[*].u_lane -> g_lane[*].u_lane
                     g_lane[2].u_lane.release_head[61]$_DFF_P_/QN -> g_lane[2].u_lane.u_deframer.crc[9]$_DFFE_PP_/D
     -33.6 ps     2  g_lane[*].u_lane -> u_config

An earlier netlist of the same RTL series read -185.5 ps, with the worst path
in the response control (``u_resp_ctrl.flight_trailer`` to ``resp_expected``).

Setup repair after placement
----------------------------

``flow/place_repair.tcl`` now runs ``repair_timing -setup`` after the flow's
design repair, and detailed placement legalizes the result. With it every
endpoint meets at both lane counts:

.. list-table::
   :header-rows: 1

   * - SITES
     - WNS (ps)
     - TNS (ps)
     - Logic cells placed
     - Buffers
     - SLVT share
     - Utilization
   * - 4, without setup repair
     - -170.3
     - -22,205.7
     - not recorded
     - not recorded
     - not recorded
     - 61.5%
   * - 4
     - +44.3
     - 0
     - 63,903
     - 3,147
     - 4.9%
     - 61.5%
   * - 5
     - +23.4
     - 0
     - 73,916
     - 4,202
     - 4.0%
     - 61.4%

The worst paths at 4 lanes are counters in the framer and the lanes
(``u_framer.sequence_number``, ``rx_packets``) at +44 to +48 ps, and at 5 lanes
the register read path in ``u_config`` at +23 ps. The same DEF read in
OpenROAD gave the same worst slack (+54.0 ps against +53.7 ps on an earlier
netlist), so the repair is not an artefact of the layout tool's own timer.

Checks
------

``make check`` passes on both placements: aspect ratio 1.2, utilization 61.5%
(cells and macros over the core less the keep-out), the keep-out free of rows,
cells, macros, wires and supply shapes, every port on its edge, all macros R0
or MY, no signal above M7, and 16 chains from ``scan_in`` to ``scan_out`` that
hold every scan flop, each within one clock domain. The ring domain has 70
flops, so its chain is short, and the longest core chain (1,788 flops at 4
lanes) is the shortest that the three domains allow.

Not yet checked
---------------

Hold, the clock tree, routing, IR drop and every sign-off check beyond
``signoff run --early`` are not run. The macro pin channels keep 8 um, with
soft blockages for the hold buffers that the clock tree stage will add. The
13,000 hold buffers of the plan are not in these figures.
