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
draw 55 mA in a strip of 50 x 28 um at the north edge, so the 95 mV drop
means about 7 ohm between them and their feed points.

The same analysis was run again with one layer's resistance set near zero at
a time. No single via carries the drop. Every layer near the FIFOs is too
sparse for that current: one 0.12 um M5 strap over each 8.36 um macro serves
all 18 of its M4 pins, the M7 straps stand 21.6 um apart, no VDD M8 strap
runs above y = 201.76 um, and the nearest feed points are 12 to 20 um away.

.. list-table::
   :header-rows: 1

   * - Resistance set near zero
     - VDD worst drop
   * - none
     - 95.1 mV
   * - M4 pins and V4
     - 81.3 mV
   * - M5 straps
     - 43.1 mV
   * - M6 straps
     - 43.3 mV
   * - V6 and M7
     - 61.0 mV
   * - V7 to M9 (mesh)
     - 50.6 mV

Trial fix
---------

A scratch build (not the committed flow) tightened the mesh and added a grid
over the FIFO macros alone: M8 and M9 straps at 5.4 um pitch (these layers
carry no signals), M7 straps at 10.8 um, and over each ``fakeregfile_64x64``
M5 straps at 1.08 um, M6 at 2.7 um and M7 at 5.4 um. Each bump pad was
modelled as seven feed points over 16 um of its M9 strap, at the same pitch of
43.2 um per rail.

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed layout
     - Scratch build
   * - VDD drop
     - 13.59%
     - 2.66%
   * - VSS drop
     - 10.20%
     - 1.94%
   * - Router violations
     - 0
     - 0
   * - func_low setup at SS after the routed repair
     - +59.4 ps
     - -38.6 ps

The scratch build was made at 6 threads, so its placement differs from the
committed one. Its func_low miss runs from the clock mux's select
synchronizer through the scan input of a lane FIFO flop, a shift path that the
routed hold repair padded and that only the flow times in func_low. The pass
also rests on the pad model, which halved the drop in an earlier trial, so the
chip's bump plan must confirm pads of about 16 um. DRC and LVS were not run on
the denser grid. The change is therefore not in the flow yet, and the drop
stays listed in ``signoff/pending``.
