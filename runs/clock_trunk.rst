Scripted core clock trunk
=========================

Release 1.0 missed two clock targets with the tree builder's own tree:
insertion at SS (395.5 ps against 380 ps) and the 350 ps low pulse at every
corner (349.2, 342.9 and 341.6 ps at SS, TT and FF). Its buffer stages delay
the fall by about 5 ps more at TT and FF than at SS, and its depth moved
insertion by 35 ps between placements (Core clock pulse width and insertion).
This record covers the attempt that that record names as the next one: a
trunk and H-tree of matched inverter pairs, built by script ahead of the tree
builder (``flow/clock_trunk.tcl``, ``flow/clock_balance.tcl``, built with
``make CLOCK_TRUNK=1``). Its structure and budgets are in the Pectolite-SDE
specification, section Clock tree. Release 1.3 took the trunk out of the
flow. Its scripts, its settings in ``flow/clock.mk``, the make switch and the
picture's script (``scripts/clock_tree_picture.tcl``, ``make
clock-tree-picture``) are in commit ``9fcb632``, release 1.2, from which the
runs below can be made again.

Every version below was built from the placement of the release 1.0 run, so
they differ only in the clock tree and what follows it. The tree stage was
judged with ``make clock-check-cts`` (estimated wires, clock nets at M5's
resistance) and the routed layouts with ``make clock-check`` (extracted). All
figures are func_high; func_low differs only in the pulses, which are over
520 ps. Runs were made at eight threads.

.. image:: clock_tree.png
   :width: 520

The picture shows version 11's trunk and H-tree (highlighted) over the
macros, drawn as connections between the inverters. Six taps and four inner
points in the west and south-west stand off their grid points, moved clear
of the keep-out and the fail-log macros.

Versions
--------

Tree-stage estimates at SS unless a row says routed. Pulses are the
narrowest high and low pulse over all 30,061 core clock pins.

.. list-table::
   :header-rows: 1

   * - Version
     - Change
     - Skew
     - Insertion
     - High / low SS
     - Low TT
     - Low FF
   * - Release 1.0, tree stage
     - the tree builder's tree
     - 28.1
     - 440.6
     - 352.3 / 347.0
     - 339.8
     - 338.3
   * - Release 1.0, routed
     - the same, extracted
     - 27.7
     - 395.5
     - 352.2 / 349.2
     - 342.9
     - 341.6
   * - 1
     - three trunk inverters, one inverter per H-tree node driving both
       branches, 16 taps, the seven gates of 300 loads or more split by tap
     - 83.4
     - 463.2
     - 349.3 / 348.4
     - 349.3
     - 349.8
   * - 2
     - five trunk inverters
     - 70.8
     - 416.7
     - 349.6 / 348.6
     - 348.9
     - 349.2
   * - 2, routed
     - the same, extracted
     - 79.0
     - 414.8
     - 349.6 / 348.7
     - 351.2
     -
   * - 3
     - 2 with no skew on purpose (``-may_skew 0 -useful_skew 0``), or with the
       tree builder's own tree repair after it
     - 70.8
     - 416.7
     - the same as 2
     -
     -
   * - 4
     - 2 with early leaves delayed by ``BUFx6f`` buffers
     - 28.7
     - 417.4
     - 350.5 / 345.8
     - 348.0
     - 348.8
   * - 5
     - 2 with early leaves delayed by ``INVx3`` pairs
     - 28.8
     - 417.4
     - 349.9 / 348.8
     - 348.2
     - 348.6
   * - 6
     - 5 with a 40 ps slew aim below the taps
     - 30.8
     - 430.4
     - 350.1 / 349.3
     - 349.0
     - 349.4
   * - 6b
     - 5 with the clock gates placed beside their tap
     - 35.3
     - 417.5
     - 348.3 / 349.8
     - 348.6
     - 349.2
   * - 7
     - 5 with a second tap inverter that drives only the clock gates,
       placed beside it
     - 178.5
     - 470.6
     - 349.9 / 336.1
     - 333.9
     - 335.7
   * - 8
     - 5 with one inverter per H-tree branch
     - 30.3
     - 415.5
     - 350.2 / 348.3
     - 348.4
     - 348.8
   * - 8, routed
     - the same, extracted
     - 31.5
     - 421.1
     - 349.9 / 348.7
     - 350.9
     - 351.1
   * - 9
     - 8 with every gate of over 64 loads split into groups of a leaf each
     - 30.6
     - 422.9
     - 350.9 / 349.4
     - 348.0
     - 348.7
   * - 10
     - 8 with a second inverter half way along the level 1 and 2 branches
     - 31.2
     - 424.2
     - 348.8 / 351.0
     - 351.1
     - 351.8
   * - 11
     - 8 with each clock gate whose clock pin sees over 40 ps of slew moved
       to within 8 um of its driver
     - 33.1
     - 428.1
     - 350.3 / 350.4
     - 350.9
     - 350.7
   * - 11, routed
     - the same, extracted
     - 29.5
     - 431.1
     - 350.4 / 349.8
     - 351.4
     - 351.9

A try that gave every clock gate to the tree builder as a leaf
(``set_cts_config -leaf_gates``) left the gates' outputs without a tree, with
slews up to 4.3 ns, and was stopped at the tree stage.

Findings
--------

The matched pairs do what they were built for. The release tree's fall lag
grew by about 5 ps from SS to TT and FF; with the trunk, the narrowest TT and
FF pulses of the routed versions 8 and 11 are 350.9 to 351.4 ps, and the
join and trunk together shift every pin by -1.7 ps at SS and -2.8 ps at FF. What
is left at SS comes from below the taps: a clock gate driven at 74 ps of slew
delayed its fall by 4.5 ps more than its rise (version 5), and moving such
gates beside their drivers (version 11) brought the SS low pulse from 348.7
to 349.8 ps, still 0.2 ps short.

Insertion does not close. In the routed version 11 the latest pin at SS is
reached in 72.9 ps through the port, mux leg and join, 86.7 ps through the
five trunk inverters, 147.8 ps through the H-tree and tap, and 123.7 ps below
the tap. Each inverter stage costs 13 to 20 ps alone, and the 55 and 66 um
branches of levels 1 and 2 add about 20 ps each in their wires, so more
inverters (version 10) or longer segments (version 1) both cost more. The
router writes the trunk's wide rule as tapers of the least width, so the
trunk's wires have single-width resistance, and the tree-stage estimate
matched the extraction within 2 ps (version 2). The tree builder's own tree
reached its clock gates through four long, slow stages and came 20 to 35 ps
earlier.

Skew needed the balance step. The H-tree's taps arrive within 16 ps, but the
regions behind them hold from 29 to 4,392 clock pins, so the tree builder
puts one to five levels below a tap, and it does not delay the registers of
a tap to match the clock gates behind it (versions 2 and 3: 71 to 79 ps).
Delaying leaves that are more than 20 ps early by inverter pairs brings skew
to about 30 ps at every corner without moving the pulses (version 5); buffers
did the same for skew but took 3 ps of low pulse (version 4).

The balance costs timing. The pads are small inverters at light load, whose
delay scales from FF to SS unlike the long-wire stages that they are set
against, so the skew between a padded and an unpadded leaf changes sign
between corners. In routed version 11 the multi-mode repair then put about
140 ps of hold buffers at FF into a dispatcher path that is setup-critical at
SS, and ended at -1.4 ps of func_high setup and +1.2 ps of hold at FF
(version 8: +10.4 ps and -3.4 ps), where release 1.0 had +45.2 and +11.0 ps.

Placements
----------

Version 11 was also built at the tree stage on the placement of closure run
8, an earlier commit with the macros off the track grid and the older power
grid. Each tap drives the same sinks within 7 pins. Tree-stage estimates at
SS, func_high:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 placement
     - Run 8 placement
   * - Tap output arrivals
     - 275.5 to 296.5 ps
     - 270.5 to 293.1 ps
   * - Largest move of one tap
     -
     - 7.7 ps (tap 1)
   * - Latest pin
     - 428.1 ps
     - 426.8 ps
   * - Skew
     - 33.1 ps
     - 35.8 ps
   * - High / low pulse
     - 350.3 / 350.4 ps
     - 349.6 / 348.4 ps

The trunk holds insertion within 1.3 ps between the two placements, where the
tree builder's own tree moved by up to 35 ps. The pulses moved by 2 ps,
because they come from the levels below the taps.

Outcome
-------

The trunk closes skew and the TT and FF pulses, misses the SS low pulse by
0.2 ps, takes insertion 36 ps past release 1.0, and leaves the routed layout
short of setup, which sign-off would fail. Release 1.1 therefore keeps the
tree builder's tree, and the trunk stayed in the flow behind ``CLOCK_TRUNK=1``
until release 1.3 took it out.
A trunk that closes insertion would need fewer, stronger stages than the
ten inverters here or a clock root nearer the core's centre, and balance
cells that scale with corner as the branches that they balance do.

The hold census of routed version 11 (``make hold-census``) counts 11,136
hold buffers against release 1.0's 5,998: 5,543 pad functional paths, with a
median clock skew of 38.1 ps across the padded paths, against 24.3 ps
with the tree builder's own tree in run 5 (Hold buffer census).

Not checked: the trunk versions were not run through sign-off, the
equivalence proof or the gate-level simulations, so the split clock gates
were not proven there, and no version was checked at global route.

Second trunk
------------

A second trunk was planned against the three causes above (Pectolite-SDE
specification, section Second trunk plan) and reviewed before any build
(Pectolite-SDE design review, Second trunk review). Two runs decided its
wires, and the review's runs decided its budget. It was not built.

Router probe. Version 11's global route was routed again with the trunk's
rule set to 0.16 um on M6 and M7, a width that the layers' table lists. The
router kept it over every trunk segment and tapered 229 um near the pins on
M2 to M5, where version 11's route wrote 1,605 um of rule wire as taper:

.. code-block:: text

   [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 keep the least width and are written as taper, ...
   [INFO DRT-9922] 229 um of the wire of nets with a non-default rule are written as TAPER.

Extraction. Both layouts were extracted as sign-off extracts them (the kit's
extraction rules, sign-off's via resistances). The rules hold one width for
each layer's resistance, so the wide wires extract at the same resistance
per micron:

=========================  ===========  =================
Trunk net                  Least width  0.16 um on M6, M7
=========================  ===========  =================
``clock_trunk_net_0``      725.3 ohm    718.4 ohm
``clock_trunk_net_2``      659.6 ohm    713.9 ohm
``clock_tree_net_l1_0``    1,368.7 ohm  1,215.0 ohm
``clock_tree_net_l2_1``    946.2 ohm    1,022.9 ohm
``clock_tree_net_l3_0``    727.8 ohm    841.4 ohm
``clock_tree_net_l4_3``    583.8 ohm    591.6 ohm
=========================  ===========  =================

The differences follow the routes, which the second run changed. No width
lowers the trunk's resistance as sign-off reads it.

Budget. The review recounted the plan with version 11's measured stage
costs (stage traces at SS, TT and FF, and timer runs on version 11 and on
release 1.1) and put the path to tap 15 at about 397 ps at SS against the
375 ps that the margin leaves, with the levels below the tap still short.
The cheapest structure that the measured figures allow comes to about 382 to
404 ps. The plan therefore stops at the budget, as its own rule says.

========================================  =============  ================
Figure at SS, F-high                      Release 1.1    Second trunk
========================================  =============  ================
Insertion                                 387.2 ps       about 397 ps
                                          (routed)       (review's count,
                                                         not built)
Join output to the last balanced point    224.6 ps       226.1 ps
                                          (clock gate)   (version 11, tap)
========================================  =============  ================

A draft of the second trunk's scripts was run once on the release 1.1
placement outside the flow, before the review, to see where its nodes fell.
Its hub stood 183.9 um of trunk from the join and 212.5 um of wire from
every tap, so the path to the north-east taps was 396 um. Nothing below it
was judged, and the draft is not in the flow.

Four attempts
-------------

Four different clock structures have now missed the insertion and low
pulse targets. Each run below is the best routed figure of its structure,
or the second trunk's count.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Best insertion at SS
     - Best low pulse SS / TT / FF
     - What it showed
   * - The tree builder's tree with an OR3 join (first whole sign-off run,
       Core clock pulse width and insertion)
     - 420.4 ps
     - 327.6 / 328.1 / 330.6 ps
     - The OR3 delays its fall 15 to 18 ps more than its rise, and the
       macro clock buffers at the end of long leaf wires come last
   * - The same builder with a NOR3 join, chosen buffers, legs fed from
       their ports and the macro pins on the tree (closure runs, releases
       1.0 and 1.1)
     - 363.6 ps (run E4); 387.2 ps released
     - 349.7 / 346.8 / 346.5 ps (runs 2, E4); 348.4 / 346.0 / 345.2 ps
       released
     - Insertion moves 35 ps with placement, and 11 to 19 buffer stages
       delay the fall about 5 ps more at TT and FF than at SS
   * - First scripted trunk of matched inverter pairs (versions 1 to 11)
     - 414.8 ps (version 2, routed)
     - 349.8 / 351.4 / 351.9 ps (version 11, routed)
     - Pairs hold insertion within 1.3 ps between placements and meet the
       TT and FF pulses, but ten inverters and the levels below uneven
       taps take 431 ps, and the balance pads cost setup
   * - Second trunk of equally loaded taps (planned, reviewed, not built)
     - about 397 ps (review's count)
     - not reached
     - Wire width cannot lower the extracted resistance, and the measured
       stage costs leave no structure inside 375 ps
