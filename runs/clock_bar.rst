Release 1.5 clock tree
======================

Release 1.4's layout of the mended RTL made every clock figure of the
project's clock check worse than release 1.3's, which the specification
holds as the bar (section Power, Where a gate fits). Release 1.5 lays the
same RTL out again and meets that bar at every mode and corner. Figures are
``make clock-check`` on the routed layout with its extracted wires and the
mode's derates, F-high unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bar (release 1.3)
     - Release 1.4 (``dffb6a7``)
     - Release 1.5 (``ba95634``)
   * - Insertion at SS, F-high / F-low
     - 387.2 / 387.8 ps
     - 404.9 / 403.8 ps
     - 382.0 / 380.9 ps
   * - Insertion at TT / FF
     - 293.5 / 246.0 ps
     - 302.9 / 249.0 ps
     - 291.5 / 244.5 ps
   * - Skew at SS / TT / FF
     - 60 ps
     - 46.0 / 37.1 / 32.4 ps
     - 42.8 / 36.0 / 32.8 ps
   * - Narrowest high pulse at SS / TT / FF
     - 351.6 / 358.4 / 359.2 ps
     - 351.3 / 358.3 / 358.7 ps
     - 352.1 / 358.6 / 359.3 ps
   * - Narrowest low pulse at SS / TT / FF
     - 348.4 / 346.0 / 345.2 ps
     - 349.0 / 345.5 / 344.1 ps
     - 349.0 / 346.3 / 345.5 ps
   * - Narrowest low pulse at SS in F-low
     - 526.0 ps
     - 526.4 ps
     - 526.2 ps

The specification's own targets of 380 ps of insertion and 350 ps of pulse
stay missed, by 2.0 ps of insertion at SS and by 1.0 to 4.5 ps of low pulse.

Cause
-----

An arrival dump of all 30,076 core clock pins of release 1.4's layout at SS
put 1,791 of them after 387.2 ps. Against release 1.3's layout, where the
same branches existed:

.. list-table::
   :header-rows: 1

   * - Branch
     - Pins after 387.2 ps
     - Latest, release 1.4
     - Latest, release 1.3
   * - ``u_mask0`` macro clock pin, behind the gate added after routing
     - 1
     - 404.9 ps
     - 383.0 ps
   * - Response control clock gate
     - 503
     - 396.4 ps
     - 385.4 ps
   * - Lane 4 pipeline clock gate
     - 792
     - 394.3 ps
     - 386.7 ps
   * - Dispatch mask, expected and stimulus stage gates
     - 453
     - 393.1 ps
     - 387.2 ps
   * - Ungated registers
     - 42
     - 391.6 ps
     - 385.5 ps

The layout of releases 1.2 to 1.4 was built from a base netlist with no
macro clock gates, and the gate stage put each gate behind its leaf buffer
after routing. On release 1.4's placement the ``u_mask0`` leaf ended at
373.4 ps and its gate added 27 ps. The tree builder had also left the gated
branches 6 to 11 ps later than on release 1.3's placement. At the tree step
it reported 319.2 to 384.2 ps and 65.0 ps of skew.

Runs
----

Every run starts from release 1.4's RTL and the flow of the row above it.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Insertion SS
     - Skew SS
     - High pulse SS / TT / FF
     - Low pulse SS / TT / FF
   * - C1
     - Layout from the RTL's netlist, gates included, so the tree builder
       balances their delay
     - 382.0
     - 33.7
     - 351.4 / 357.5 / 358.8
     - 348.6 / 344.5 / 344.0
   * - C2
     - C1 with ``-distance_between_buffers 50``
     - stopped at the tree step: 475.8 to 491.7 ps, 21 to 25 stages
     -
     -
     -
   * - C3
     - C1 with ``-distance_between_buffers 110``
     - stopped at the tree step: 376.6 to 405.2 ps
     -
     -
     -
   * - C4
     - C1 with ``-clone_clock_gates``
     - stopped: the same tree as C1
     -
     -
     -
   * - C5
     - C1 with a repeater on each tree wire of over 20 ps at SS (two)
     - 387.7
     - 39.3
     - 351.4 / 357.5 / 359.0
     - 349.5 / 347.1 / 346.0
   * - C6
     - C5 with two cells resized on the routed layout
     - 380.7
     - 41.5
     - 351.7 / 358.6 / 359.1
     - 348.35 / 346.7 / 346.0, and 525.5 at SS in F-low
   * - C7
     - C5 with five cells resized
     - 383.1
     - 43.9
     - 352.1 / 358.6 / 359.3
     - 348.6 / 346.3 / 345.5, and 525.7 at SS in F-low
   * - C8, release 1.5
     - C5 with six cells resized
     - 382.0
     - 42.8
     - 352.1 / 358.6 / 359.3
     - 349.0 / 346.3 / 345.5, and 526.2 at SS in F-low

C1 met release 1.3's insertion and skew but not its pulses. A high pulse is
half the period plus the lag of the fall behind the rise at the pin, and a
low pulse half the period less it, so every pin must keep its lag inside a
window of 4.8 ps at TT and FF. In C1 the lags spread over 7.2 ps at TT. By
stage, from the arrivals along each pin's path at TT, the lag that a buffer
adds follows the delay of the wire into it:

.. list-table::
   :header-rows: 1

   * - Wire into the stage, TT
     - Stages
     - Lag added, mean
     - Lag added, largest
   * - 0 to 4 ps
     - 1,004
     - +0.38 ps
     - +3.65 ps
   * - 4 to 8 ps
     - 672
     - +1.24 ps
     - +4.07 ps
   * - 8 to 12 ps
     - 149
     - +2.98 ps
     - +4.70 ps
   * - 12 to 16 ps
     - 50
     - +3.93 ps
     - +5.06 ps
   * - 28 to 32 ps
     - 2
     - +6.39 ps
     - +6.53 ps

The two longest wires (``clkbuf_2_0_0__032950_`` to ``clkbuf_3_2__f`` and
``clkbuf_3_3__f``, 113 and 133 um, 26.8 and 28.1 ps at SS) feed lane 1's
FIFO half, which held every pin with the narrowest low pulse at TT and FF.
The narrowest high pulses were below ``clkbuf_leaf_0__032948_``, a
``BUFx6f`` that clocks the lane 0 and lane 1 pipeline gates and the packer
gate. It is the slowest stage of the tree (45.6 ps at SS), and its load
pulls its fall 2.3 to 2.5 ps ahead of its rise at SS.

The repeaters (C5) brought the low pulses above the bar at TT and FF, and
cost 5.7 ps of insertion on lane 1's FIFO half. The tree builder's own
remedies did not serve: a bound on the distance between buffers made the
tree deeper and later (C2, C3), it cloned no gate (C4), and in scratch
sessions on C1's tree ``repair_clock_tree`` changed no cell and
``repair_clock_nets -max_wire_length 90`` put 16 buffers on 12 nets and took
the latest register from 392.0 to 463.5 ps on placement estimates.

Each resize of C6 to C8 was first timed on C5's routed layout, or on the
last run's, by swapping the cell in a timing session with the extracted
wires, in both rate modes at SS, TT and FF, with the clock check's own
pulse rule. The routed layouts then missed the prediction by up to 0.5 ps,
because the stage routes the resized cells' nets again and the routed
repair runs after it. C6 and C7 each missed one pulse, and C8 added the
second repeater's resize. The six cells and their reasons are in
``flow/clock_eco.txt``:

.. code-block:: text

   clock_eco: clkbuf_leaf_0__032948_ from BUFx6f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
   clock_eco: clkbuf_0__032949_ from BUFx12f_ASAP7_75t_SL to BUFx16f_ASAP7_75t_SL
   clock_eco: g_lane[0].u_lane.u_pipe_gate.u_icg from ICGx2_ASAP7_75t_SL to ICGx1_ASAP7_75t_SL
   clock_eco: clkrep10917 from BUFx16f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL
   clock_eco: clkrep10918 from BUFx16f_ASAP7_75t_SL to BUFx6f_ASAP7_75t_SL
   clock_eco: g_lane[2].u_lane.u_fifo.g_entry[9].u_entry_gate.u_icg from ICGx2_ASAP7_75t_SL to ICGx1_ASAP7_75t_SL
   clock_eco: 6 cells resized, 14 nets routed again

What was not done
-----------------

- The margins over the bar are 0.1 to 0.6 ps on the pulses. The flow repeats
  exactly at eight threads, so the release run rebuilds these figures, but a
  change anywhere above the clock ECO stage gives another tree, and the
  stage then stops, since its cells are named.
- The two pipeline and entry gates resized to ``ICGx1`` are instances of the
  RTL's ``ICGx2``. The routed netlist is proved equal to the RTL.
- No run reached 380 ps of insertion or 350 ps of low pulse, and the gates
  of the other 17 macro clock pins were not tried on this tree.
