Trial synthesis and the lane count
==================================

The full RTL was synthesized at every accepted lane count (``make synth
SITES=N``) to set ``SITES`` from the measured size. Logic cells are all
standard cells of the netlist except buffers and tie cells. The cell area is
read by ``flow/outline.tcl`` from the LEF, with every flop at the size of its
``SDFH`` twin, so that the outline already holds the scan flops.

First synthesis of the full RTL
-------------------------------

.. list-table::
   :header-rows: 1

   * - SITES
     - Cells
     - Logic cells
     - Flops
     - Estimated slack (ps)
   * - 2
     - 41,255
     - 41,215
     - 15,924
     - -98
   * - 3
     - 52,003
     - 51,955
     - 20,793
     - -144
   * - 4
     - 63,017
     - 62,969
     - 25,662
     - -120
   * - 5
     - 73,529
     - 73,477
     - 30,531
     - -226

At 4 lanes the standard cells took 12,757 um2 and the 18 macros 16,992 um2.
Synthesis missed the clock by its own estimate, and named these paths:

.. code-block:: text

   Note: [FLOW-046] the latest path runs from g_lane[3].u_lane.release_head[61]$_DFF_P_/QN
         to g_lane[3].u_lane.u_deframer.crc[12]$_DFFE_PP_/D
   Note: [FLOW-046] the latest path runs from u_engine.u_benes.permuted_mask[54]$_DFF_P_/QN
         to u_engine.u_framer.crc[13]$_DFFE_PP_/D                      (SITES=5)

After the lane and engine updates
---------------------------------

.. list-table::
   :header-rows: 1

   * - SITES
     - Cells
     - Logic cells
     - Flops
     - SLVT share
     - Estimated slack (ps)
   * - 2
     - 40,133
     - 40,098
     - 15,867
     - 1.8%
     - +1
   * - 3
     - 51,008
     - 50,961
     - 20,736
     - 2.6%
     - 0
   * - 4
     - 61,625
     - 61,571
     - 25,605
     - 3.0%
     - +3
   * - 5
     - 71,826
     - 71,764
     - 30,474
     - 3.5%
     - 0

Each lane adds about 10,500 logic cells. The target of 85,000 logic cells is
out of reach within the accepted range, and 5 lanes come nearest at 71,764.
With 5 lanes the standard cells take 14,843 um2 and the 19 macros 18,397 um2,
which gives a core of 261.85 x 218.16 um at 60% utilization outside the
keep-out. At 4 lanes the core is 247.21 x 206.01 um. The RTL default was still
4 lanes when these runs were made, and the placements in ``placement.rst``
cover both counts.

Synthesis registers are kept under their RTL names (``set_register_policy
keep`` and ``set_keep_registers``), which costs area that the counts include.
