Core clock pulse width and insertion
====================================

The project's clock check (``make clock-check``) on the layout of the second
whole sign-off run misses two of the specification's clock targets in
func_high, while sign-off's own clocks and slack checks pass:

.. code-block:: text

   clock_check: func_high  slow    skew           57.3 ps  max  60.0  met
   clock_check: func_high  slow    insertion     420.4 ps  max 380.0  MISS  u_ingress.u_fifo3.u_macro/rclk
   clock_check: func_high  slow    high_pulse    371.3 ps  min 350.0  met
   clock_check: func_high  slow    low_pulse     327.6 ps  min 350.0  MISS  u_ingress.u_fifo3.u_macro/rclk
   clock_check: func_high  typical low_pulse     328.1 ps  min 350.0  MISS
   clock_check: func_high  fast    low_pulse     330.6 ps  min 350.0  MISS

In func_low every pulse is over 500 ps, and at TT and FF insertion and skew
are met.

Cause
-----

The narrowest pulse is half a ``pll_a`` period, 354.6 ps, so the fall at
every clock pin may arrive at most 4.6 ps later than the rise. Along the
path to the latest pin the OR3x2 that joins the mux legs adds 16.1 ps of
that difference, since its output falls 15 to 18 ps slower than it rises at
SS, and the port buffer and tree buffers add up to 9 ps more. Insertion comes
from a tree of 10 to 16 levels with slow BUFx4 stages in the middle, and from
the macro clock buffers, which stand beside each macro pin at the end of a
long leaf wire, so the FIFO macros come last at 420 ps.

Trial fixes
-----------

Scratch builds (not the committed flow) tried, at SS in func_high:

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Skew
     - Insertion
     - Low pulse
   * - Committed layout
     - none
     - 57.3
     - 420.4
     - 327.6
   * - A
     - NOR3x2 and CKINVDCx8 in place of the OR3x2, buffers BUFx6f, BUFx12f
       and BUFx16f only, macro buffers beside their leaf buffers
     - 50.1
     - 389.9
     - 345.9
   * - B
     - A with a tree of CKINVDC inverters
     - 54.3
     - 432.0
     - 350.8
   * - C
     - A with each PLL leg's clock gate fed straight from its port
     - 51.9
     - 377.7
     - 346.7

C meets skew and insertion at every corner and leaves the low pulse 3.3 ps
short. Its remaining spread comes from the design's own clock gates inside
the tree, whose input slew the tree builder does not bound (one is driven at
94 ps and adds 6.4 ps of distortion). The inverter tree meets both pulses but
misses insertion by about 50 ps. C also needs an RTL change in the clock mux
after the freeze, with this record as its reason, and its routed hold repair
left func_high and func_low setup at -38.5 ps until the shift-mode repair was
moved ahead of the functional one. None of these is in the flow yet, and the
misses stay listed in ``signoff/pending``.
