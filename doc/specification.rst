Pectolite-SDE specification
===========================

Pectolite-SDE is the scan delivery engine of one channel of the tester's scan
channel ASIC, which carries two of them. Scan patterns arrive from card memory
on a 256-bit fill stream. The engine packs the stimulus into 16-word packets
and sends the same packets to all site lanes, one device under test per lane.
Each device answers with a response packet, which its lane unpacks, compares
with expected data under a mask and logs word by word. The engine is one flat
block, ``pectolite_sde``, on ASAP7 with a 1.41 GHz core clock.

The ports, registers, formats and rules that you can see from outside are
given in Pectolite-SDE interface, and the units and the signals between them
in Pectolite-SDE units and their connections.

Size
----

The site lane count ``SITES`` sizes the block. It is planned at 4 and accepted
from 2 to 5. You set it from the trial synthesis, to the value whose logic cell
count (buffers and ties aside) comes nearest to 85,000. The block has 14 +
``SITES`` SRAM macros, so 18 at four lanes and 19 at five.

=======================================================  ========================  =============
Part                                                     Macros                    Planned cells
=======================================================  ========================  =============
Fill ingress, FIFO control, tag store, two read cursors  4 ``fakeregfile_64x64``   3,000
Dispatcher and pattern buffer control                    6 ``fakeram_256x64``      4,500
Schedule tables, stimulus and response                   4 ``fakeram7_64x256``     3,500
Pack path, from prefetch to broadcast                                              7,000
Sequencer                                                                          2,000
Configuration ring and registers                                                   4,000
Clock mux, test clock muxes, reset synchronizers                                   300
Each site lane                                           1 ``fakeram_256x128``     12,000
=======================================================  ========================  =============

This comes to about 72,000 cells at four lanes and 84,000 at five. Placement
adds about 13,000 hold buffers, because each of the 2,600 macro inputs needs
50 ps of hold delay at each corner.

The trial synthesis gave fewer cells than planned, mainly because the lanes
came out at about 10,000 cells each and the control units below their
estimates:

.. list-table::
   :header-rows: 1

   * - ``SITES``
     - Logic cells
   * - 2
     - 40,098
   * - 3
     - 50,961
   * - 4
     - 61,571
   * - 5
     - 71,764

85,000 is out of reach within the range, so ``SITES`` is set to 5, the
nearest, with 19 SRAM macros. The corrected planned size is 72,000
synthesized logic cells (buffers and ties aside). The run record of the trial
synthesis gives the counts and the commit they come from.

Clocks and modes
----------------

============  ==============================================  =========  ============
Clock         Source                                          Period     Uncertainty,
                                                                         setup / hold
============  ==============================================  =========  ============
``pll_a``     ``pll_a_clk``, 1.41 GHz from the channel PLL    709.2 ps   21.3 / 8 ps
``pll_b``     ``pll_b_clk``, 940 MHz, asynchronous to         1063.8 ps  32.0 / 8 ps
              ``pll_a`` at the mux
``core_clk``  Clock mux output, ``pll_a`` in F-high and       as source  as source
              ``pll_b`` in F-low
``fill_clk``  ``fill_clk``, 1.2 GHz from the memory           833.3 ps   25.0 / 8 ps
              controller, asynchronous
``ring_clk``  ``ring_clk``, 100 MHz, asynchronous             10 ns      300 / 8 ps
``scan_clk``  ``scan_clk``, 100 MHz, scan shift only          10 ns      300 / 8 ps
============  ==============================================  =========  ============

The setup uncertainty is 3% of each period. There are three modes, each with
its constraints: ``func_high`` (F-high, the main mode), ``func_low``
(F-low) and ``scan_shift``. The functional modes define all functional clocks
and fix the clock mux by a case analysis of 0 on the enable register of the
unselected leg only. A case analysis on the live enable would hide the mux
delay, because the timer passes no rising edge through a clock gate whose
enable is held at 1. ``scan_shift`` sets ``scan_mode`` and ``scan_en`` to 1
and defines ``scan_clk`` alone. All modes set early and late derates of 5%
on cells and nets and 10% on the SRAM views, which are typical only.

Core clock mux
~~~~~~~~~~~~~~

The core clock mux (``u_clock_mux``) is a glitch-free mux with three legs,
``pll_a``, ``pll_b`` and ``scan_clk``. Each leg is an ``ICGx*`` clock gate, and
one OR3 joins them, so scan needs no further mux stage in the core clock path.
The select pin is synchronized into a held select register. This register
takes a new value of ``core_clk_sel`` only when the leg that it last chose is
confirmed on, and both PLL legs act on the held value, not on the pin. A
select pulse shorter than a switch therefore cannot turn both legs on. Each
PLL leg's enable is synchronized on that leg's clock, with cross feedback from
the other leg, so one clock has stopped low before the other starts. The
synchronizer flops of the mux are clocked through small test muxes that give
them ``scan_clk`` in scan mode, and ``scan_mode`` holds both PLL enables at 0.
The fill and ring domains each have a test clock mux (``u_fill_clock_mux``,
``u_ring_clock_mux``) that selects ``scan_clk`` in scan mode. All clock muxes,
clock gates and synchronizers are wrapper modules with fixed instance names,
so that the scripts can find them.

The narrowest pulse that the mux produces is a half period of ``pll_a``, 354.6
ps. Against the specification's minimum of 350 ps, high and low, that leaves
354.6 - 350 = 4.6 ps for the distortion of the mux and the clock tree. At SS
the rise and fall delays of ICG, OR and buffer cells differ by 3 to 25 ps per
stage, so a few unmatched stages use up the margin. The mux and the tree are
therefore built from cells with balanced rise and fall, and the pulse width is
measured at each corner. The functional constraints set the 350 ps minimum
pulse width on ``core_clk``, and the pulse-width script checks both rate
modes. In F-low the half period is 531.9 ps, which leaves 181.9 ps.

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

===========================================================  =========================================
Crossing                                                     Scheme
===========================================================  =========================================
FIFO write pointer (Gray), fill to core                      Two-stage synchronizer
FIFO retire pointer (Gray), core to fill                     Two-stage synchronizer
FIFO entries in the macros and the tag store                 Not synchronized, read only below the
                                                             synchronized write pointer
FIFO flush between fill and core                             Handshake through two-stage synchronizers
Ring request and core acknowledge                            Four-phase level handshake through
                                                             synchronizers, with address, write data
                                                             and read data held and qualified by it
``core_clk_sel`` and the feedback between the PLL legs       Synchronizers
Each reset into each domain that it reaches                  Reset synchronizer, asserted
                                                             asynchronously, released synchronously
===========================================================  =========================================

Resets
------

Each reset has a reset synchronizer in each domain that it reaches, which
asserts at once and releases after two edges of that domain's clock. Only the
reset synchronizers use flops with an asynchronous reset, and they are left
off the scan chains. All other flops have a synchronous reset, because no
ASAP7 scan flop has an asynchronous one.

A reset of one domain clears that domain and, through the synchronizer in the
far domain, the far end of each crossing that it touches. The ring handshake
idles at 0 on both sides after either reset, and a ring request made while the
core is in reset is answered with an error status. ``fill_tready`` is gated by
the asynchronously asserted outputs of the fill reset synchronizer and of the
fill-side synchronizer of ``core_rst_n``, so no beat is taken once either
reset is asserted. The FIFO pointers are cleared only through the flush
handshake, and the read side ignores the synchronized write pointer until the
flush ends. Ring input is captured in flops without reset, and a frame that
starts before the ring reset is released is dropped whole.

The fill side keeps an in-set flag that only the fill reset clears. After a
core reset alone, the beats that follow, up to and including the next
``fill_tlast``, are accepted and dropped, so that the rest of an interrupted
set is not taken as a new one.

The outcome of each reset alone, and each reset's minimum length, are given in
Pectolite-SDE interface, section Clocks and resets. Each minimum length is
four cycles of the slowest clock that the reset must reach, which covers the
two-edge release of the synchronizers and the handshakes behind them.

Data path
---------

Fill ingress
~~~~~~~~~~~~

Fill beats pass a register slice on ``fill_clk`` into an asynchronous FIFO of
64 entries of 256 bits, built from four two-clock ``fakeregfile_64x64``
macros. A tag store beside it holds each entry's type and its ``fill_tlast``.
The dispatcher in the core domain reads the FIFO with two cursors, one for
stimulus and schedule entries and one for expected and mask entries, and each
cursor steps over the other's entries. An entry is retired when both cursors
are past it, and the retire pointer is what the fill side sees.

A pattern macro writes 64 bits per cycle, which is the rate of one type at
full density. The dispatcher therefore keeps a 256-bit staging register for
each pattern type and writes stimulus, expected and mask words in parallel,
one word of each per core cycle.

Pattern buffers and swaps
~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus (``u_stim0``, ``u_stim1``), expected (``u_exp0``, ``u_exp1``) and mask
(``u_mask0``, ``u_mask1``) each have a ping-pong pair of ``fakeram_256x64`` macros, and a pattern set
takes one half of each pair. Each type swaps independently, at its read
pointer. The stimulus prefetch moves into the next half as soon as it has read
the last word of the current one, provided that the next set's stimulus is
complete. The response side moves its expected and mask reads into the next
half right after its read for the last payload word of the current set, and
hands the old half to the fill at that point. Neither stream has a gap at a
swap.

The three beat types may come in any order and interleave freely, as the
interface states. Correct compare does not depend on the order, because a
response word is released from the alignment FIFOs only when its expected and
mask words have been written. If a lane's FIFO fills while the release waits
for them, ``ERROR.EXP_WAIT`` is set.

Full rate does depend on the order. The expected and mask half of a set frees
one round trip after its stimulus half, so with the three types sent in step
the stimulus cursor runs one round trip ahead of the expected and mask cursor.
A round trip of L core cycles is L words of each type, or L/4 beats of each,
which puts 3L/4 entries between the retire pointer and the stimulus cursor.
At L = 64 that is 48 entries. The other 16 cover the engine's stages from
the stimulus read to the stimulus port and from the response port to the
expected read, and let the fill stay ahead of the stimulus cursor across the
pointer synchronizers. This is why the engine supports a round trip of up to
64 core cycles from ``site_tx_data`` back to ``site_rx_data``. A longer round
trip, or a fill that sends one type well ahead of the others, can stall the
stimulus cursor. That lowers the throughput but loses no word.

Schedule tables
~~~~~~~~~~~~~~~

The stimulus table (``u_tsched0``, ``u_tsched1``) and the response table
(``u_rsched0``, ``u_rsched1``) each hold 64 slots in a pair of ``fakeram7_64x256`` macros, one half of each
slot in each macro. A slot holds a 7-bit advance, 352 Benes settings (11
stages of 32 switches) and a 64-bit valid mask, 423 bits of the 512 at one
address. The spare bits carry the table select and slot index on fill. The
fields are given in Pectolite-SDE interface, section Schedule slots.

Schedule beats are written only while the engine is idle, which is when no
run is active and no enabled lane is owed a word. A schedule beat that the
dispatcher reaches at any other time is dropped and sets
``ERROR.SCHED_DROP``.

Stimulus pipeline
~~~~~~~~~~~~~~~~~

The sequencer steps a slot counter over the programmed slot range, with loop
counts, and moves through pattern sets. Cycles are counted from slot start,
when the slot index is in the sequencer's output register.

=======  =================================================================
Cycle    Stage
=======  =================================================================
0        Slot index registered, schedule read address applied
1        Stimulus table read (240 ps with the 10% derate), captured
2        Window update. The slot's own start offset and 128-bit window are
         registered for the rotator, and in the same cycle the offset plus
         the advance wraps and moves the window on from a four-word
         prefetch queue for the next slot
3, 4     128-to-64 funnel rotator at the slot's start offset
5, 6, 7  Benes network stages 0 to 3, 4 to 7 and 8 to 10, with the
         settings delayed to match
8        Valid mask, framer with sequence number and 64-bit parallel
         CRC-32, trailer after 15 payload words
9        Broadcast register between the response column and the lanes
10       Output registers of each site beside the west edge, driving
         ``site_tx_*``
=======  =================================================================

The specification allows 12 cycles from slot start to the stimulus port, so
two cycles are spare for wire stages. The window update (7-bit add, wrap and
advance) must stay in one cycle. The rotator takes the registered start of the
slot, not the updated one, so that each slot's bits come from its start.

Response pipeline
~~~~~~~~~~~~~~~~~

The response schedule, expected and mask words are read three cycles ahead of
release, registered once centrally and once more at each lane's entry, so the
423-bit schedule word reaches each lane through a separate register. Cycles
are counted from release out of the alignment FIFO.

=======  =================================================================
Cycle    Stage
=======  =================================================================
1        Deframer with CRC and sequence check
2, 3, 4  Inverse Benes network, stages 10 to 0
5        Masked compare against expected and mask words
6        ``site_fail`` register at the port
=======  =================================================================

The specification allows 12 cycles from release to ``site_fail``, which leaves
six cycles spare.

Site lanes
~~~~~~~~~~

Each lane has an alignment FIFO of 32 words of 65 bits in flops (the word and its trailer flag), which takes
up the lane's cable delay. The alignment controller releases one word from
every enabled lane in the same cycle, so one response schedule read serves all
lanes. A lane's peak occupancy is the number of words by which it is ahead of
the latest enabled lane, plus 3 for the release pipeline, so the enabled
lanes' round trips may differ by up to 29 core cycles.

A lane is owed one word for each stimulus word sent in the run, less the words
it has received. The lane rules rest on that count:

- A word that arrives while the lane is owed nothing disables the lane
  (stray).
- A trailer whose sequence number is wrong at the FIFO input disables the
  lane (sequence).
- A lane that is owed words and receives none for ``TIMEOUT`` cycles is
  disabled (timeout). ``TIMEOUT`` must exceed the round trip.
- When a word arrives at a full FIFO, the enabled lanes that are empty and
  owed words are disabled (late). If there is none, the full lane is disabled
  (overflow).

A pause common to all lanes disables nothing, because a lane that is owed
nothing does not time out. Once every lane is disabled, the owed words are
stepped through without compare, so the run still ends. The conditions and
flags are given in Pectolite-SDE interface, section Responses.

The fail log of each lane is one ``fakeram_256x128`` macro, which takes one
128-bit entry for each failing word or bad trailer as the interface describes.

Throughput
----------

Each site moves one 64-bit word per core cycle in each direction. A packet is
15 payload words and a trailer, so 15 of every 16 words carry payload, which
is 1000 x 15/16 = 937.5 payload words per 1000 core cycles. That gives each
site 64 x 15/16 = 60 payload bits per cycle, 84.6 Gb/s at 1.41 GHz and 56.4
Gb/s at 940 MHz.

A full set of 256 words goes out in about 273 cycles (256 payload words and
17 trailers). The fill writes 256 words of each type in 256 cycles, so it
keeps up with 17 cycles to spare, and the swaps at the read pointers add no
gap. At full density the engine takes at most 64 bits each of stimulus,
expected and mask data per core cycle. That is 3 x 64 x 1.41 GHz = 270.7
Gb/s in F-high and 180.5 Gb/s in F-low, against 256 bits at 1.2 GHz, or 307.2
Gb/s, on the fill stream. The fill stream leaves 12% for schedule beats and
pauses in F-high.

The workload run measures the least number of payload words per 1000 core
cycles over every enabled site and both directions, over a whole number of
packets in steady state across several set swaps at full stimulus density. It
must reach 937.5.

Scan and clock gating
---------------------

All flops are clocked by ``scan_clk`` in scan mode, through the core clock
mux's third leg and the two test clock muxes. There are 16 scan chains,
balanced by length. Each chain stays within one clock domain, so no lockup
latch is needed, except where the clock mux's synchronizer flops join a chain.
Flops are swapped for ``SDFH`` scan flops after the floorplan and stitched by
location after global placement. The chains invert, since ``SDFH`` has only an
inverted output.

Clock gates are ``ICGx*`` cells behind a wrapper whose test enable is tied to
``scan_en``. They gate each lane, each pattern and schedule write path, and
the Benes pipelines when they are idle.

Timing budgets
--------------

At the slow corner (SS, 0.63 V, 100 C) an F-high core cycle leaves 709.2 -
21.3 = 687.9 ps after uncertainty, and an F-low cycle 1063.8 - 32.0 = 1031.8
ps. F-high is the harder mode for setup. Hold is checked in both rate modes,
at SS and at FF.

A macro read path starts with the derated read, 218 ps in the model plus 10%,
about 240 ps. That leaves 448 ps, of which about 420 ps is planned for wire,
logic and the capturing flop once its setup is taken.

=========================================  ===============  ==================================
Path                                       External budget  Left inside the block
=========================================  ===============  ==================================
Site output, F-high                        284 ps           709.2 - 21.3 - 284 = 403.9 ps
Site input, F-high                         320 ps           709.2 - 21.3 - 320 = 367.9 ps
Site output, F-low                         425 ps           1063.8 - 32.0 - 425 = 606.8 ps
Site input, F-low                          480 ps           1063.8 - 32.0 - 480 = 551.8 ps
Fill stream input and ``fill_tready``      415 ps           833.3 - 25.0 - 415 = 393.3 ps
Ring input and output                      4 ns             10 - 0.3 - 4 = 5.7 ns
=========================================  ===============  ==================================

Each port budget is counted from the mean arrival of its clock at the
block's port registers, as described in Pectolite-SDE integration notes. Placed timing at
SS, with scan flops, clock gates, derates and uncertainty, must come within 5%
of the period (35 ps in F-high) before work moves past placement, since long
paths are cheapest to fix in the RTL.

The core clock insertion, from the PLL ports to the flops and macros, must
stay within 380 ps in both rate modes, mux included, with a skew of at most 60
ps. The budget is 60 ps for the mux leg and OR3, 60 ps for the trunk from the
southwest corner, 150 ps for the H-tree, 80 ps for the leaf clusters and 30 ps
of margin, so 60 + 60 + 150 + 80 + 30 = 380 ps.

Mux and clock buffer cells are SLVT. They count towards the specification's
SLVT limit of 35% of cells, and LVT is unrestricted.

Floorplan
---------

The outline is derived from the cell and macro area at the specification's
starting utilization of 60%, counted over the core less the keep-out, with a
width of 1.2 times the height.

The 18 macros take 16,992 um2, about 17,000 um2, in four FIFO macros of 8.36 x
28 um, six pattern buffers of 16.72 x 42 um, four schedule macros of 33.25 x
46.8 um and four fail logs of 16.72 x 84 um. The planned cells take about
12,700 um2. At 60% they need (12,700 + 17,000) / 0.6 = 49,500 um2. With the
1,600 um2 PLL keep-out the core is 51,100 um2, so the height is the square
root of 51,100 / 1.2, or 206 um, and the width is 248 um. The outline script
rounds the core to whole rows and sites (247.86 x 206.55 um) and adds a margin
of 2.16 um on each side for the pins. At five lanes the core grows to about
261 x 218 um. These figures plan the floorplan only. The trial synthesis gives
the real cell area and sets the final outline, which is fixed at RTL freeze.

The arrangement follows the data flow from west to east: lanes, fail logs,
expected and mask buffers, response schedule, pack logic, and the stimulus
tables and buffers. The floorplan script places the macro columns at the
channel widths below and shares the remaining width between the lane region
and the pack region. The table is drawn for ``SITES`` = 4 at the planned
areas, in um from the southwest corner of the core. The x positions east of
the lanes move with the lanes' measured cell area.

=================  ==============  ==============  ==============================================
Region             x               y               Contents
=================  ==============  ==============  ==============================================
PLL keep-out       0 to 40         0 to 40         Empty on every layer, power straps included
Clock root         40 to 62.4      0 to 38.6       Clock pins, core clock mux, test clock muxes,
                                                   ``core_clk_out`` driver
Site lanes         0 to 62.4       40 to 206.6     One band of 41.6 um per lane, lane 0 to the
                                                   south, port registers at the west edge
Fail logs          62.4 to 111.9   38.6 to 206.6   Two columns, lanes 0 and 1 in the first, the
                                                   lower lane to the south
Expected and mask  111.9 to 136.6  38.6 to 206.6   ``u_exp0``, ``u_mask0``, ``u_exp1``,
                                                   ``u_mask1`` from south to north
Response schedule  136.6 to 177.8  56.5 to 150.1   ``u_rsched0``, ``u_rsched1`` at mid height,
                                                   central response registers
Fill ingress       136.6 to 198.0  178.6 to 206.6  ``u_fifo0`` to ``u_fifo3`` under the fill pins
Pack region        177.8 to 206.6  0 to 178.6      Pack path, sequencer, dispatcher
Stimulus column    206.6 to 239.9  0 to 177.6      ``u_tsched0``, ``u_tsched1``, ``u_stim0``,
                                                   ``u_stim1`` from south to north
East margin        239.9 to 247.9  0 to 206.6      Pin channel, configuration near the east pins
=================  ==============  ==============  ==============================================

======================================  ===========  ==============================================
Macros                                  Orientation  Lower left (um)
======================================  ===========  ==============================================
Fail logs of lanes 0 and 1              R0           (70.4, 38.6), (70.4, 122.6)
Fail logs of lanes 2 and 3              R0           (95.1, 38.6), (95.1, 122.6)
``u_exp0``, ``u_mask0``                 R0           (119.9, 38.6), (119.9, 80.6)
``u_exp1``, ``u_mask1``                 R0           (119.9, 122.6), (119.9, 164.6)
``u_rsched0``, ``u_rsched1``            R0           (144.6, 56.5), (144.6, 103.3)
``u_fifo0``, ``u_fifo1``                R0, MY       (144.6, 178.6), (152.9, 178.6)
``u_fifo2``, ``u_fifo3``                R0, MY       (173.3, 178.6), (181.7, 178.6)
``u_tsched0``, ``u_tsched1``            R0           (206.6, 0), (206.6, 46.8)
``u_stim0``, ``u_stim1``                R0           (206.6, 93.6), (206.6, 135.6)
======================================  ===========  ==============================================

All macros face their pins west except the FIFO pairs, which stand back to
back with their pins facing out. The response schedule therefore faces the
lanes, and the stimulus tables and buffers face the pack logic. Each fail log
sits beside its lane, one register stage away. The SRAM macros have all
their pins on one edge on M4, so they are placed R0 (pins west) or MY (pins
east) and not rotated. Each pin edge faces a channel of at least 8 um, two
facing pin edges share at least 12 um, and back-to-back pairs share none.
Soft blockages keep global placement out of the pin channels, so that the hold
and repair buffers find room beside the macro pins. Buses cross the macros on
M5 to M7, which the macros leave free.

The floorplan script finds macros and wrappers by name pattern, derives every
position from the core size and ``SITES``, and stops when a region or channel
comes out short. At five lanes the fail logs take three columns, the third
holding the fifth fail log alone, because three stacked fail logs (252 um)
exceed the height.

Site ports are placed on the west edge in one band per lane above the
keep-out. The fill stream pins are on the north edge over the FIFO row, and
the ring, scan, reset and select pins on the east edge within 30 um of its
middle. The clock pins and ``core_clk_out`` are on the south edge just east of
the keep-out. Pins use M4 on the west and east edges and M5 on the north and
south edges. Signals are routed on M2 to M7.

Power grid
----------

The grid has M1 and M2 rails along the rows, M5 and M6 straps at a 5.4 um
pitch over the whole core, and an M8 and M9 mesh at a 21.6 um pitch. Sparse M7
straps join M6 to M8, since both run horizontally. The block's supply pins
are on M9. Each macro's
M4 supply pins are joined to the M5 straps above it. The keep-out holds no
straps on any layer.

Static IR drop must stay within 3% of the supply on each rail. The analysis
assumes 2.5 mW for each macro and takes the logic's activity from the workload
run. The grid is fed from chip-level connection points on M9 at a stated
pitch, not over each strap. That pitch is an assumption of the block that the
chip's bump plan must confirm, and its value and status are kept in
Pectolite-SDE integration notes, section Supplies. The chip's drop to
those points adds to the block's and is budgeted by the chip.

Clock tree
----------

The clock root is placed beside the keep-out at the southwest corner. From
there a trunk on M6 and M7, with double-width, double-spaced wires, runs to
the centroid of the sinks, and an H-tree spreads from that point to leaf
clusters. The SRAM clock pins join the register tree, so that macros and flops
are balanced against each other. The same tree serves both rate modes, which
differ only in the mux leg. The targets are the 60 ps skew and the 380 ps
insertion budget above, at SS in both rate modes, and the insertion script
measures them on the placed design and after clock tree synthesis.
``core_clk_out`` is driven from the clock root, and the chip balances it as
described in Pectolite-SDE integration notes.

Estimates
---------

The SRAM models are typical only, so all figures that rest on them are
estimates: the 240 ps derated read, the 420 ps macro read path budget, the
macro hold delay behind the 13,000 hold buffers, and the 2.5 mW per macro in
the IR-drop analysis.
