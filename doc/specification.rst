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
50 ps of hold delay at each corner. The routed layout holds about 23,000,
because each repair stage pads hold to a margin of 10 ps under its own
parasitics (runs record Routing).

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
a ``NOR3x2`` with a ``CKINVDCx8`` after it joins them, so scan needs no further
mux stage in the core clock path. An OR3 is not used because its output falls
about 15 ps later than it rises at SS, against the 4.6 ps margin of the
narrowest pulse. The SDC finds the inverter by cell type.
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
core is in reset is answered with an error status. ``fill_tready`` comes from
the fill side's ready register, which both resets clear at a ``fill_clk``
edge, and the fill side decides from the same register whether a beat is
taken and how it counts for the in-set flag, so the block and the controller
agree on every beat outside a fill reset. Only the fill reset also gates the
port, with the asynchronously asserted output of its synchronizer, because it
resets the stream at both ends. The FIFO pointers are cleared only through the
flush handshake, and the read side ignores the synchronized write pointer until
the flush ends. Ring input is captured in flops without reset, and a frame that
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
are past it, and the retire pointer is what the fill side sees. The cursors
share the FIFO's read port, and the expected and mask cursor is served first.
At full rate it holds the retire pointer, so each read that it loses leaves
its staging register a cycle without a write and holds back the fill and then
the stimulus cursor. It asks for at most two reads in four cycles, which
leaves the stimulus cursor the one in four that it needs.

A pattern macro writes 64 bits per cycle, which is the rate of one type at
full density. The dispatcher therefore keeps a 256-bit staging register for
each pattern type and writes stimulus, expected and mask words in parallel,
one word of each per core cycle.

Pattern buffers and swaps
~~~~~~~~~~~~~~~~~~~~~~~~~

Stimulus (``u_stim0``, ``u_stim1``), expected (``u_exp0``, ``u_exp1``) and mask
(``u_mask0``, ``u_mask1``) each have a ping-pong pair of ``fakeram_256x64`` macros, and a pattern set
takes one half of each pair. Each type swaps independently, at its read
pointer. The stimulus prefetch moves into the next half as soon as it has
taken the last word of the current set, provided that the next set's stimulus
is complete. The response side moves its expected and mask reads into the next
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
stimulus cursor, and expected and mask words that fall behind hold the
sequencer through the stimulus throttle described below. That lowers the
throughput but loses no word.

Schedule tables
~~~~~~~~~~~~~~~

The stimulus table (``u_tsched0``, ``u_tsched1``) and the response table
(``u_rsched0``, ``u_rsched1``) each hold 64 slots in a pair of ``fakeram7_64x256`` macros, one half of each
slot in each macro. A slot holds a 7-bit advance, 352 Benes settings (11
stages of 32 switches) and a 64-bit valid mask, 423 bits of the 512 at one
address. The spare bits carry the table select and slot index on fill. The
fields are given in Pectolite-SDE interface, section Schedule slots.

Schedule beats are written only while the engine is idle, which is while
``STATUS.IDLE`` is 1 (Pectolite-SDE interface, section Registers). A
schedule beat that the dispatcher reaches at any other time is dropped and
sets ``ERROR.SCHED_DROP``.

Set sizing and stimulus throttle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules for the length of a set and for how far the stimulus may run ahead
of the expected and mask words are given in Pectolite-SDE interface, sections
Fill stream and Sequencer and stimulus. This section describes how they are
built.

When a run starts, the sequencer sizes the set before it issues the first
slot. It reads the advances of the slot range from a flop copy of the
stimulus table's advance fields, which the schedule beats write alongside the
table, and adds each one a cycle after the read to keep the lookup off the
adder path. The sum of one pass is then multiplied by ``LOOPS`` in nine
shift-and-add steps. The result gives the set's slot count, which the
response buffers use to count and cap the set's expected and mask words, and
its stimulus word count ``W``. The stimulus buffers read the set's ``W``
words and, when the sum of advances leaves a remainder, pass one zero word
after them in place of a read. The fill's write count plays no part, so the
padding of a set's last stimulus beat is never read.

The sequencer issues a slot only once the window and the prefetch queue hold
the bits of its advance, counting 64 bits for every word pushed. The last
slot of a set with a zero word ends the set: the window drops what is left of
that word and returns its offset to 0, and the sequencer clears the low six
bits of its bit count, which are exactly the dropped bits. Each set
therefore starts at its own first word, and its slots never wait for a later
set's stimulus.

The response buffers turn the expected and mask words written so far into an
issue limit for the run. Each half counts the lesser of its expected and mask
words, capped at the set's slot count, and the limit is the run index of the
first word not yet written plus 15. The sequencer counts its issued payload
words and holds the next slot while its run index is above the limit. The limit
passes three register stages on its way, so it only lags the writes and never
lets a slot through early.

Stimulus pipeline
~~~~~~~~~~~~~~~~~

The sequencer steps a slot counter over the programmed slot range, with loop
counts, and moves through pattern sets. Cycles are counted from issue, the
cycle in which the slot index is in the sequencer's output register.

=======  =================================================================
Cycle    Stage
=======  =================================================================
0        Issue. Slot index registered, schedule read address applied
1        Stimulus table read (240 ps with the 10% derate), captured
2        Window update. The slot's own start offset and 128-bit window are
         registered for the rotator, and in the same cycle the offset plus
         the advance wraps and moves the window on from a four-word
         prefetch queue for the next slot. The last slot of a set with a
         zero word also drops that word and clears the offset
3, 4     128-to-64 funnel rotator at the slot's start offset
5, 6, 7  Benes network stages 0 to 3, 4 to 7 and 8 to 10, with the
         settings delayed to match
8        Valid mask, framer with sequence number and 64-bit parallel
         CRC-32, trailer after 15 payload words
9        Broadcast register between the response column and the lanes
10       Output registers of each site beside the west edge, driving
         ``site_tx_*``
=======  =================================================================

A payload word is in the broadcast register 9 cycles after issue, and an
assertion in the engine checks that for every word issued outside a reset.
The lane's output register puts it on ``site_tx_data`` at cycle 10. The
specification allows 12 cycles from slot start to the stimulus port, so two
cycles are spare for wire stages. The window update (7-bit add, wrap and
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
0        Release. Word popped from the alignment FIFO, response fields
         registered at the lane's entry
1        Deframer with CRC and sequence check
2, 3, 4  Inverse Benes network, stages 10 to 0
5        Masked compare against expected and mask words
6        ``site_fail`` register at the port
=======  =================================================================

The pipeline has six stages after release, and an assertion in the lane checks
that a released word reaches the ``site_fail`` register six cycles later
whenever the lane stays enabled. The specification allows 12 cycles from
release to ``site_fail``, which leaves six cycles spare.

Site lanes
~~~~~~~~~~

Each lane has an alignment FIFO of 32 words of 65 bits in flops (the word and its trailer flag), which takes
up the lane's cable delay. The alignment controller releases one word from
every enabled lane in the same cycle, so one response schedule read serves all
lanes. A lane's peak occupancy is the number of words by which it is ahead of
the latest enabled lane, plus 3 for the release pipeline, so the enabled
lanes' round trips may differ by up to 29 core cycles.

Each lane counts the words it is owed, one for each stimulus word sent in the
run less the words it has received, and its idle cycles. The rules that
disable a lane (stray, sequence, timeout, late and overflow) rest on those
counts and on the number of words waiting unclaimed in its FIFO. They are
given, with their flags, in Pectolite-SDE interface, section Responses.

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
mux's third leg and the two test clock muxes. There are 16 scan chains: one
for the fill domain (494 flops), one for the ring domain (70 flops) and
fourteen of about 2,147 flops for the core. Each chain stays within one clock
domain, so no lockup
latch is needed, except where the clock mux's synchronizer flops join a chain.
Flops are swapped for ``SDFH`` scan flops after the floorplan and stitched
after global placement, grouped by clock net and ordered by location within
each net, so that most links join two flops of one clock leaf. The chains
invert, since ``SDFH`` has only an inverted output.

Clock gates are ``ICGx*`` cells behind a wrapper whose test enable is tied to
``scan_en``. They gate each lane, each pattern and schedule write path, and
the Benes pipelines when they are idle. The macro clock gates of section
Power are the exception: their test enables are tied low, because no flop
sits behind them.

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
ps. Insertion is judged at SS as the latest arrival of the rising edge at any
``core_clk`` clock pin with the mode's on-chip variation derates, whose late
derate of 5% on cells and nets makes the arrival the late one, with
extracted wires (``make clock-check``). The tree's delay without derate is
about 5% less and is given as information only (Clock tree). The budget is 60 ps for the mux leg and join, 60 ps for the trunk from the
southwest corner, 150 ps for the H-tree, 80 ps for the leaf clusters and 30 ps
of margin, so 60 + 60 + 150 + 80 + 30 = 380 ps.

The forwarded clock on ``core_clk_out`` must lead the mean arrival at the
``core_clk`` clock pins by at least half of that mean arrival, in both rate
modes and at every corner, judged on the rising edge at the output of its
driver with the mode's derates (``make clock-check``). The chip's tree from
``core_clk_out`` to the serializers then has at least half the block's own
insertion to spend before the serializer clock reaches the site port
reference.

Mux and clock buffer cells are SLVT. They count towards the specification's
SLVT limit of 35% of cells, and LVT is unrestricted.

Floorplan
---------

The outline is derived from the synthesized cell area and the macro area at
the specification's starting utilization of 60%, counted over the core less
the keep-out, with a width of 1.2 times the height. The outline script counts
each flop at the area of its scan twin.

In the trial synthesis at five lanes (Trial synthesis and the lane count) the
standard cells take 14,843 um2. The 19 macros take 18,397 um2, in four FIFO
macros of 8.36 x 28 um, six pattern buffers of 16.72 x 42 um, four schedule
macros of 33.25 x 46.8 um and five fail logs of 16.72 x 84 um. At 60% they
need (14,843 + 18,397) / 0.6 = 55,400 um2. With the 1,600 um2 PLL keep-out
the core is 57,000 um2, so the height is the square root of 57,000 / 1.2, or
217.9 um. The script rounds the height up to whole rows and the width to whole
sites, which gives a core of 261.85 x 218.16 um, and adds a margin of 2.16 um
on each side for the pins. The die is therefore 266.17 x 222.48 um.

The RTL is frozen at this point, and the outline with it. Synthesis of the
frozen RTL gives 14,950 um2 of standard cells, so the outline is a core of
262.116 x 218.430 um at (2.16, 2.16) inside a die of 266.436 x 222.750 um
(59,349 um2). The flow settings (``flow/config.mk``) give these numbers
directly, so a change of the netlist cannot move the outline, and the
sign-off limits hold the die area at 59,350 um2 at most. The region and macro
tables below are drawn for the trial outline, and the built positions lie
within 0.3 um of them. After the freeze, you change the RTL only for a reason
taken from a report, a review finding or a failing test.

The arrangement follows the data flow from west to east: lanes, fail logs,
expected and mask buffers, response schedule, pack logic, and the stimulus
tables and buffers. The floorplan script (``flow/plan.tcl``) places the macro
columns at the channel widths below and gives the lane region and the pack
region each its minimum width. The lane region needs room for the lane cells
at 80% density around the keep-out and the fail logs, and the pack region
needs room for the FIFO row. The width that is left is shared equally between
the two. For the trial outline the lane region is 50.4 um wide against 40.5 um
needed, the pack region 22.1 um, and the east margin 8.0 um.

The tables below are drawn for ``SITES`` = 5 at the trial outline, in um from
the southwest corner of the core, as ``flow/plan.tcl`` and ``flow/macros.tcl``
compute them. The macro placer snaps each y to the 0.048 um M4 track grid, so
the placement script first rounds y down onto that grid, which keeps every
macro top inside the core, and the floorplan check rejects a macro outside the
core or off that grid. Each x range includes the 8 um pin channel on the
west side of its macro column.

=================  ==============  ==============  ==============================================
Region             x               y               Contents
=================  ==============  ==============  ==============================================
PLL keep-out       0 to 40         0 to 40         Empty on every layer, power straps included
Clock root         41 to 53        lowest rows     Core clock mux legs and join, test clock
                                                   muxes, ``core_clk_out`` driver
Site lanes         0 to 50.4       0 to 218.2      Lane logic and port registers, around the
                                                   keep-out and the clock root
Fail logs          50.4 to 124.5   49.1 to 218.2   Three columns, lanes 0 and 1 in the first,
                                                   2 and 3 in the second, the lower lane to the
                                                   south, lane 4 alone at the top of the third.
                                                   Lane logic fills the space below them
Expected and mask  124.5 to 149.3  46.9 to 218.2   ``u_exp0``, ``u_mask0``, ``u_exp1``,
                                                   ``u_mask1`` from south to north
Response schedule  149.3 to 190.5  61.8 to 156.4   ``u_rsched0``, ``u_rsched1`` at mid height,
                                                   central response registers
Fill ingress       149.3 to 210.7  182.2 to 218.2  ``u_fifo0`` to ``u_fifo3`` under the fill
                                                   pins, with an 8 um channel round the row
Pack region        190.5 to 212.6  0 to 182.2      Pack path, sequencer, dispatcher
Stimulus column    212.6 to 253.8  0 to 180.9      ``u_tsched0``, ``u_tsched1``, ``u_stim0``,
                                                   ``u_stim1`` from south to north
East margin        253.8 to 261.8  0 to 218.2      Pin channel, configuration near the east pins
=================  ==============  ==============  ==============================================

======================================  ===========  ==============================================
Macros                                  Orientation  Lower left (um)
======================================  ===========  ==============================================
Fail logs of lanes 0 and 1              R0           (58.4, 49.1), (58.4, 134.2)
Fail logs of lanes 2 and 3              R0           (83.1, 49.1), (83.1, 134.2)
Fail log of lane 4                      R0           (107.8, 134.2)
``u_exp0``, ``u_mask0``                 R0           (132.5, 46.9), (132.5, 90.0)
``u_exp1``, ``u_mask1``                 R0           (132.5, 133.1), (132.5, 176.2)
``u_rsched0``, ``u_rsched1``            R0           (157.3, 61.8), (157.3, 109.6)
``u_fifo0``, ``u_fifo1``                R0, MY       (157.3, 190.2), (165.6, 190.2)
``u_fifo2``, ``u_fifo3``                R0, MY       (186.0, 190.2), (194.3, 190.2)
``u_tsched0``, ``u_tsched1``            R0           (220.6, 0), (220.6, 47.9)
``u_stim0``, ``u_stim1``                R0           (220.6, 95.8), (220.6, 138.9)
======================================  ===========  ==============================================

All macros face their pins west except the FIFO pairs, which stand back to
back with their pins facing out. The response schedule therefore faces the
lanes, and the stimulus tables and buffers face the pack logic. Each fail log
sits beside its lane, one register stage away. The SRAM macros have all
their pins on one edge on M4, so they are placed R0 (pins west) or MY (pins
east) and not rotated. Each pin edge faces a channel of at least 8 um, two
facing pin edges share at least 12 um, and back-to-back pairs share none.
Stacked macros keep a gap of four rows (1.08 um), because the router cannot
reach the top pin of a macro's pin edge when the next macro's obstruction
sits right above it. Soft blockages keep global placement out of the pin
channels, so that the hold and repair buffers find room beside the macro
pins. Buses cross the macros on M5 to M7, which the macros leave free.

The floorplan script finds macros and wrappers by name pattern, derives every
position from the core size and ``SITES``, and stops when a region or channel
comes out short. At five lanes the fail logs take three columns, the third
holding the fifth fail log alone, because three stacked fail logs (252 um)
exceed the height.

Site ports are placed on the west edge above the keep-out, in one band per
lane of (218.16 - 40) / 5 = 35.6 um, lane 0 lowest. The fill stream pins are
on the north edge over the FIFO row and its channels (x 149.3 to 210.7), and
the ring, scan, reset and select pins on the east edge within 30 um of its
middle. The clock pins and ``core_clk_out`` are on the south edge, in 12 um
starting 2 um east of the keep-out. Pins use M4 on the west and east edges
and M5 on the north and south edges. Signals are routed on M2 to M7.

Power grid
----------

The grid as built by ``flow/pdn.tcl`` has these layers. Widths and pitches
are in um, and the pitch is that of the straps of one net.

=====  ========================  =====  =====  ==============================
Layer  Direction                 Width  Pitch  Extent
=====  ========================  =====  =====  ==============================
M1     Rails along the rows      0.018  row    Every row
M2     Rails along the rows      0.018  row    Every row
M5     Vertical straps           0.12   2.7    Whole core
M5     Vertical straps           0.12   1.08   Over each FIFO macro
M6     Horizontal straps         0.288  5.4    Whole core
M6     Horizontal straps         0.288  1.35   Over each FIFO macro
M7     Vertical straps           0.544  10.8   Whole core
M7     Vertical straps           0.544  2.7    Over each FIFO macro
M8     Horizontal mesh           2.0    6.0    Whole core
M9     Vertical mesh             2.0    7.2    Whole core, the supply pins
=====  ========================  =====  =====  ==============================

M8 and M9 carry no signals, so their straps have the largest width that the
rules allow, 2 um, at close to the least spacing. The M9 pitch divides the
43.2 um pitch of the supply points, so that every point lies on a strap of
its net. M6 and M8 both run horizontally and are joined by the M7 straps.
The M5 straps stand 2.7 um apart, because each cell's current runs along
the 0.018 um rails to the nearest strap. Beside a macro the rows end at the
halo, which holds no core straps, and at a pitch of 5.4 um the large clock
buffers at those row ends drew their current over up to 4 um of rail.

Each FIFO macro (``fakeregfile_64x64``) draws about 14 mA on each rail
through 18 M4 pins, so it has a grid of its own from M5 to M7, which replaces
the core straps over the macro and its 1.08 um halo. The other macros' M4
supply pins are joined to the core's M5 straps over them, inside the same
halo. The via arrays from M6 to M7 and from M8 to M9 use a cut pitch of
0.078 and 0.114 um, because the default arrays break the cut spacing rules
there. The keep-out holds no straps on any layer, because it is obstructed on
every routing layer and its rows are cut away. The M9 straps west of the
keep-out's east edge start above it.

The straps take part of the signal tracks of M5 and M7, counted as the
length of track that a least-width wire cannot use:

=====  ================  =============
Layer  Track length      Former grid
=====  ================  =============
M5     17.1%             8.2%
M7     13.5%             6.5%
=====  ================  =============

Static IR drop must stay within 3% of the supply on each rail. The analysis
assumes 2.5 mW for each macro on top of its Liberty power and takes the
logic's activity from the workload run. That load is at or above the 2.5 mW
per SRAM macro of the specification, so a grid that meets 3% under it meets
the specification. The grid is fed at single
chip-level connection points on the M9 straps, not along each strap. Each
net's points repeat every 43.2 um in x and y, and the ``VSS`` pattern is
offset from the ``VDD`` pattern by half that pitch in both axes, on the
nearest ``VSS`` strap. There are 29 points on each net. They are listed in
the sign-off configuration and in Pectolite-SDE integration notes, section
Supplies. The chip's drop to those points adds to the block's and is
budgeted by the chip. The routed layout of release 1.1 drops 2.01% on
``VDD`` and 1.80% on ``VSS`` at the most, beside and at the FIFO macros
(Static IR drop at the FIFO macros). With the gated macro clocks of release
1.2 the drop is 1.64% and 1.61%.

Clock tree
----------

The clock root is placed in the lowest rows just east of the keep-out, under
the clock pins. It holds the mux legs and join, the test clock muxes, their
mode inverters and the ``core_clk_out`` driver, which stay fixed through
global placement and are then legalized where they stand. Repair does not
resize them, because they are chosen for balanced rise and fall.

The tree builder takes the register tree from there with the SLVT buffers
whose fall is closest to their rise in the SS tables (``BUFx6f``,
``BUFx12f`` and ``BUFx16f``, and ``BUFx12f`` at the root). It aims at a skew
of 30 ps and a slew of 60 ps at SS, with clock wires estimated on M5. The 23
macro clock pins stay on the tree while it is built, six of them behind
their clock gates, so the builder balances them and the gates' delay
against the registers. Each PLL leg's clock gate is then fed straight
from its port, because the root buffer that the builder puts on the port
serves only the control flops. The same tree serves both rate modes, which
differ only in the mux leg.

``scan_clk`` is given to the tree builder as a clock as well, so that the
scan-only branches into the test clock muxes are balanced against the core
tree. Without it, the clock mux's synchronizer flops took ``scan_clk`` about
300 ps ahead of the core tree in scan shift, and every chain link from them
into a core flop missed hold (Clock tree and hold repair).

Two more steps even out the lag of the clock's fall behind its rise, which
sets the pulse widths. After the tree, each tree wire that takes over 20 ps
at SS gets a repeater halfway along it, because the slow edge at its end
delays the fall about 6 ps more than the rise at TT and FF. On the routed
layout, the clock ECO stage resizes the six tree cells that
``flow/clock_eco.txt`` names, each sized by timing it on the routed layout
in both rate modes at every corner (Release 1.5 clock tree run record).

After the tree the constraints are read again, so that the port budgets count
from the mean arrival at the port registers. The trunk (every clock net that
feeds only tree buffers) is routed at double spacing and the least width.
Double width was dropped, because the router wrote the wide wires as tapers
of the least width (Routing, hold repair on the routed layout and hand-off).

``core_clk_out`` is driven from the mux output, ahead of the register tree.
The tree builder takes the driver's input for one more sink and hangs it on
a leaf net, so once the tree stands the driver is moved onto the mux output
net. Its edge then leaves the block well before the mean arrival at the
registers, and the chip balances the serializer clock to that mean through
a tree of its own (Pectolite-SDE integration notes, section Forwarded core
clock).

The tree meets skew and misses insertion at SS by 2.0 ps in F-high and
0.9 ps in F-low, and the low pulse at every corner (``make clock-check`` on
the layout of release 1.5, commit ``ba95634``, F-high). Its latest pin is a
register of lane 1's fail log control. Every figure meets release 1.3's, as section
Where a gate fits requires. The figures carry the mode's derates, as
judged. Without them, as ``make clock-check-basis`` measured on the same
layout, insertion is 363.8, 277.6 and 232.8 ps in F-high and 362.8, 277.1 and
232.8 ps in F-low at SS, TT and FF, and the narrowest low pulse in F-high is
348.7, 346.7 and 345.7 ps. These are information only, because the limit is judged with the
derates:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Target
   * - Skew over all ``core_clk`` clock pins
     - 42.8 ps
     - 36.0 ps
     - 32.8 ps
     - 60 ps
   * - Insertion from ``pll_a_clk``, mux included: the latest late
       arrival, with the 5% late derate, as judged
     - 382.0 ps
     - 291.5 ps
     - 244.5 ps
     - 380 ps
   * - The same without derate, information only
     - 363.8 ps
     - 277.6 ps
     - 232.8 ps
     - none
   * - Narrowest high pulse
     - 352.1 ps
     - 358.6 ps
     - 359.3 ps
     - 350 ps
   * - Lead of ``core_clk_out`` over the mean arrival
     - 245.9 ps
     - 187.7 ps
     - 156.9 ps
     - half the mean arrival
   * - Narrowest low pulse
     - Pectolite-SDE integration notes, section Clocks
     -
     -
     - 350 ps

Each buffer stage delays the fall by 0.2 to 1.4 ps more than the rise at
light load and sharp edges, up to 6.5 ps more behind a long wire, and less,
or less than nothing, at heavy load at SS, so over 12 to 16 stages the fall
lags the rise by about 5 ps more at TT and FF than at SS. The NOR3 and
inverter join shifts every pin of a corner by the same 3 to 4 ps, which
cannot bring both corners inside the 4.6 ps margin. The clock pulse and
Release 1.5 clock tree run records give the runs and the tables.

Scripted trunk
~~~~~~~~~~~~~~

A trunk of matched inverter pairs, built by script ahead of the tree builder,
was tried and is not in the released layout, because it missed insertion by
more than the builder's tree and left the routed layout short of setup
(Scripted core clock trunk run record). Release 1.3 took it out of the flow.
Its scripts and its make switch are in commit ``9fcb632`` (release 1.2):
``flow/clock_trunk.tcl`` and ``flow/clock_balance.tcl``, built with ``make
CLOCK_TRUNK=1``. Its structure is derived here from the floorplan and the
sinks.

The sinks cover the core outside the macros. About 3,550 registers and the
23 macro clock pins are ungated, and 26,470 registers sit behind 170 clock
gates. Seven of the gates drive 300 registers or more (each lane's pipeline
gate 2,422, the packer's 2,660 and the response gate 555) spread over the
whole core, and 160 lane FIFO entry gates drive 65 each. The sinks' centroid
in the release placement is at (122, 100) um, and the core centre at (133,
111) um.

The trunk runs from the join inverter north along x = 44 um and east along
y = 111 um to a hub at the core centre, with five ``CKINVDCx16`` inverters at
about 40 um spacing. The hub is the core centre, not the sinks' centroid,
so that its H-tree reaches every part of the core by equal paths and its
points do not move with placement. Four H-tree levels halve the core in x,
y, x and y, so the 16 taps lie at the centres of a 4 x 4 grid of 65.5 x 54.6
um cells. Each branch has its own inverter where it leaves its node, so a
stage drives one branch and the two inverters at its end:

=====  ========  =============  ======================================
Level  Branches  Branch length  Load of each ``CKINVDCx16``
=====  ========  =============  ======================================
Trunk  5         about 40 um    40 um and one inverter (two at the hub)
1      2         65.5 um        65.5 um and two inverters
2      4         54.6 um        54.6 um and two inverters
3      8         32.8 um        32.8 um and two inverters
4      16        27.3 um        27.3 um and the tap inverter
Tap    16        tap net        the tree builder's levels
=====  ========  =============  ======================================

Every path from the join to a tap passes ten inverters, so the clock keeps
its sense, and the five pairs along it are the same cell with loads within
about 30% of each other. A pair delays the rise and the fall alike, since
the first inverter's rise becomes the second's fall. A point that falls on
a macro (with a 2 um halo) or in the keep-out is moved to the nearest free
place on a 0.54 um grid. The trunk's nets have a rule of twice the width and
spacing on M6 and M7, about 1,250 um of wire, or 0.8% of those layers'
tracks. The router writes them as tapers of the least width, so they have
single-width resistance.

Each of the seven large gates is split into one copy per tap region, placed
at the centre of its loads, and every sink joins its nearest tap. The tree
builder then builds each tap net and each gate's output with its own buffers
and settings, one to five levels deep. A balance step moves every clock gate
whose clock pin sees more than 40 ps of slew at SS to within 8 um of its
driver, because an ``ICGx2`` delays its fall about 1 ps more for each 10 ps of
input slew, and it delays each leaf that is more than 20 ps early by
``INVx3`` pairs, which delay the rise and the fall alike.

At SS the insertion budget and the figures of the routed trunk (version 11
of the run record, latest pin) are:

===========================================  ===========  ===========
Segment                                      Budget       Measured
===========================================  ===========  ===========
Port, mux leg and join                       75 ps        72.9 ps
Trunk, five inverters                        85 ps        86.7 ps
H-tree and tap, five inverters               120 ps       147.8 ps
Below the tap, clock gate included           70 ps        123.7 ps
Margin for what placement moves              30 ps
Total                                        380 ps       431.1 ps
===========================================  ===========  ===========

Each inverter stage costs 13 to 20 ps alone, and the 55 and 66 um branches
of levels 1 and 2 add about 20 ps each in their wires, so neither more nor
fewer stages reach the budget. The levels below a tap follow the number of
sinks behind it, which ranges from 29 to 4,392.

For the pulse width, every pin's fall may lag its rise by at most 4.6 ps
either way. The join and the trunk shift every pin of a corner alike (-1.7 ps
at SS, -2.8 ps at FF), and the rest comes from below the taps: a buffer at
light load adds 0.2 to 1.8 ps and at heavy load at SS down to -2.6 ps, a clock
gate adds -3 to +4 ps as its input slew goes from 20 to 70 ps, and an
inverter pair adds 0 to 1.5 ps. In the routed trunk the lags spread over
-4.2 to +4.8 ps at SS, -2.5 to +3.2 ps at TT and -2.2 to +2.7 ps at FF, so
the TT and FF pulses are met and the SS low pulse is 0.2 ps short. The
arrival of each tap moved by at most 8 ps between two placements, and that
of the latest pin by 1.3 ps (tree-stage estimates).

The review of this plan (Pectolite-SDE design review, Scripted trunk review)
showed three more faults that the next version must answer: taps at the
centres of equally loaded clusters, so that no tap needs more than two
buffer levels; levels below the taps whose lag is budgeted along the deepest
path, with the H-tree's input slews held to what the pairs assume; and port
registers whose clock paths below the taps are short, because the port
budgets count from a reference that shares only the trunk with them.

Second trunk plan
~~~~~~~~~~~~~~~~~

The first trunk missed insertion for three causes that a second trunk was
to answer: its wires had single-width resistance, its uniform taps reached
29 to 4,392 clock pins, and its balance pads tracked the branches badly from
SS to FF. This section gives the plan as it was reviewed, the review's
corrections, and the outcome: with the stage costs measured on this machine
the budget does not add up, so the second trunk was not built.

The figures below were measured on routed trunk version 11 (Scripted core
clock trunk run record) with the sign-off extraction, one corner at a time,
along the path to tap 15 in the north-east, which carries the latest pins.

======================================================  ========  ========  ========
Segment of version 11, F-high, each with its wire       SS        TT        FF
======================================================  ========  ========  ========
Port, mux leg and join, to the join output              72.5 ps   52.7 ps   42.4 ps
Trunk, five inverters at 40 um, to the hub              95.6 ps   84.5 ps   81.0 ps
Level 1 inverter and its 65.5 um branch, two loads      33.3 ps   30.8 ps   30.6 ps
Level 2 inverter and its 54.6 um branch, two loads      30.3 ps   27.5 ps   27.0 ps
Level 3 inverter and its 32.8 um branch, two loads      32.0 ps   28.6 ps   27.7 ps
Level 4 inverter and its 27.3 um branch to the tap      18.1 ps   15.6 ps   14.8 ps
Tap inverter                                            16.8 ps
Below the tap output, to the register                   122.6 ps
======================================================  ========  ========  ========

The register is ``u_ingress.u_dispatch.u_stim_stage.data[249]``, which
arrives at 421.2 ps at SS; the record's latest pin (431.1 ps) lies on the
same tap. A ``CKINVDCx16`` costs 8.1 to 13.6 ps in the cell at input slews up
to 38 ps, and 18.8 ps at 68 ps. Its wire costs 7.8 to 9.7 ps over 40 um to
one inverter and 8.0 ps over 27 um to the tap, so a stage's wire costs about
8 ps before its length counts. To two inverters (19 fF of input) the wire
costs 13.2 ps over 33 um and 18.1 to 19.7 ps over 55 to 66 um, and leaves
slews of 54 to 85 ps. Wires do not scale with the corner. The tree
builder's tree of release 1.1 reaches the clock gate of its latest pin 224.6
ps after the join, about as fast as the trunk reaches its tap (226.1 ps).

Wire width
^^^^^^^^^^

The first trunk's rule of twice the width came out at the least width
because M6 and M7 list only 0.032, 0.16, 0.288, 0.416 and 0.544 um in their
table of widths, and the router writes a width that the table lacks as a
taper of the least width. With a rule of 0.16 um on M6 and M7 the router
kept that width over the whole of each trunk segment, and tapered only 13 um
near the pins on M2 to M5.

The sign-off extraction, however, takes one resistance for each layer from
the kit's extraction rules, whose table holds the least width alone. The
level 1 branch of version 11 extracts at 1,368.7 ohm at the least width and
1,215.0 ohm at 0.16 um, the difference being the route and not the width.
No width therefore lowers the trunk's resistance as sign-off reads it, and
M8 and M9, which carry 2 um supply straps 1.0 and 1.2 um apart, have no room
for a signal at their spacing rule. A trunk is routed at the least width
and twice the spacing on M6 and M7, at 11.9 ohm/um on M6 and 12.5 ohm/um on
M7 as extracted.

Plan as reviewed
^^^^^^^^^^^^^^^^

The plan put 16 taps at the centres of equally loaded clusters: the 30,062
clock pins of the core clock (gated registers at their own place) halved at
their median along the longer side of their box four times, 1,878 or 1,879
pins a tap. Below each tap came a sub-buffer for each 12 heads, a head for
each 96 pins (a copy of the clock gate, or a ``BUFx16f`` group buffer for
ungated pins) and a leaf buffer for each 24 pins, so every register passed
the same four cells. The H-tree joined the clusters in the order of the
halving, with each node at the point of equal wire length to every tap
below it, so no pads were needed, and long level 1 and 2 branches carried a
middle inverter. The plan expected 365.1 ps at SS against a budget of 375 ps
and a margin of 5 ps (1.3 ps between placements, 2 ps between estimate and
extraction, and the 0.6 ps by which the F-low leg is later).

Review and outcome
^^^^^^^^^^^^^^^^^^

The review (Pectolite-SDE design review, Second trunk review) worked six
cases through the plan and showed seven faults. With version 11's measured
wire costs in place of the plan's square law, the path to tap 15 comes to
about 397 ps before the levels below the tap are corrected:

===========================================  ========  ==========  ============
Segment at SS, F-high                        Budget    Plan        Measured
                                                       estimate    stage costs
===========================================  ========  ==========  ============
Port, mux leg and join                       73 ps     72.5 ps     72.5 ps
Trunk, five inverters, 152 um                79 ps     77.0 ps     95.0 ps
Level 1, two inverters, 103.9 um             54 ps     52.8 ps     49.2 ps
Level 2, two inverters, 66.3 um              36 ps     34.6 ps     43.2 ps
Levels 3 and 4, 62.7 um                      35 ps     33.2 ps     42.0 ps
Tap inverter                                 13 ps     12.0 ps     12.0 ps
Sub-buffer, head and leaf buffer, wires      85 ps     83.0 ps     83.0 ps
Margin                                       5 ps
Total                                        380 ps    365.1 ps    396.9 ps
===========================================  ========  ==========  ============

Below the tap the plan is short too. A copy of the design's ``ICGx2`` clock
gate driving three or four leaf buffers takes 49.3 to 61.4 ps at SS with 82
to 110 ps of output slew (Liberty, at the geometry of the release 1.1
placement), against the 28 ps planned, and a sub-buffer that drives 11 or 12
heads over 111 to 157 um of wire has 41 to 44 ps of slew at its own output.

The cheapest structure that the measured figures allow takes version 11's
ten inverters to a tap output (226.1 ps after the join, about 221 ps with a
lighter tap) and below it only a head of ``ICGx8DC`` or ``BUFx16f`` and a
leaf buffer with their wires (about 70 ps). That adds up to about 364 ps
only if each tap drives all its heads directly, and the 22 to 61 heads of a
cluster do not allow that at 45 ps of slew. A sub-buffer level costs about
34 to 40 ps with its wire, and a fifth H-tree level 18 to 32 ps (version
11's levels 3 and 4), which brings the total to about 382 to 404 ps. No
structure found here adds up to the 375 ps that the margin leaves, so the
second trunk was not built.

The review also showed faults that any further trunk must answer:

* the macro clock pins stand at the macros' top-left corners (lane 0's fail
  log pin is 41.6 um above the macro's centre and 113.4 um from its
  cluster's tap), and each has 25 fF of input, the load of 53 register
  clock pins;
* the 665 site port registers are all ungated, while 88% of the clock pins
  are gated, so with a slower gated head the mean arrival that the port
  budgets count from lies about 26 ps after them at SS;
* buffers below the tap delay the fall 1.5 to 3.0 ps more than the rise at
  FF, so three of them in a row leave an ungated register's low pulse at
  about 349.6 ps, and the first trunk inverter adds +2.2, +1.5 and +1.2 ps of
  lag at SS, TT and FF, which the plan's pulse table left out.

Global route
------------

Over the macro columns M6 is the only horizontal layer, because the macros
obstruct M1 to M4. The global router keeps whole tracks in each 0.57 um gcell,
so the platform's 25% cut would leave six of M6's nine tracks there. Global
route therefore cuts M6 by 10% (``flow/global_route_pre.tcl``), which leaves
eight, and a soft placement blockage keeps cells 5 um off the keep-out's
north-east corner, where the wires that pass the keep-out turn. Release 1.1
ends global route with 1 track over on one gcell edge, a count that moves
between 1 and 8 with the router's seed alone, and the detailed router ends
with no violation (Global route overflow over the macro columns).

Timing repair
-------------

Setup and hold are repaired in one session that holds func_high, func_low
and scan_shift as modes, each at the slow and the fast corner, after the
tree, after global route and on the routed layout from extracted wires
(``flow/repair_modes.tcl``). A hold buffer for a shift path is therefore never
put where it breaks a functional setup path. Setup repair keeps existing hold
buffers and leaves the tree's cells alone.

The hold margin is 10 ps at every stage. It covers the difference between
estimated and extracted wires, which moved hold by up to 6.6 ps between global
route and the routed layout in run 2, and the difference between one session of two
corners and sign-off's one corner at a time. The layout of release 1.1
carries 6,421 hold buffers, against about 28,500 before the chain order and
the macro clocks changed. Three fifths pad functional paths between gated
subtrees, whose clocks differ by about 23 ps, and most of the rest the 50 ps
hold time of the macro inputs (Hold buffer census run record).

Power
-----

Release 1.1 draws 181.42 mW at TT on the testbench's workload, as the
sign-off command's power check measures it: 87.42 mW in the 19 macros'
Liberty models, 47.50 mW assumed for them (2.5 mW each), 26.37 mW in the
registers, 9.97 mW in the clock tree buffers and 10.16 mW in all other
logic (Power run record, section Release 1.1 measurement). This section is
the plan for release 1.2, derived from that measurement. Release 1.2 keeps
the testbench, the workload and the sign-off command's power settings of
release 1.1, so that both are measured alike.

Macro clocks
~~~~~~~~~~~~

Each macro's Liberty model charges 1.345 pJ on every edge of each clock
pin, enabled or not, so each clock pin draws 3.75 mW at the core clock and
3.23 mW at the fill clock, and the 23 clock pins draw 84.1 mW. The macros
are accessed in far fewer cycles: the fail logs in none of the workload, the
pattern buffers in 37%, the schedule tables in 38 to 41%, the FIFO's read
port in 31% and its write port in 37%. A clock gate on a macro clock pin,
whose enable is that pin's own access enable, would save the pin's power in
the cycles in which the enable is low:

=================================  ==========  ============  =============
Macros                             Clock pin   Enable        Saving mW
=================================  ==========  ============  =============
Fail logs (5)                      ``clk``     ``ce_in``     18.73
Response expected and mask (4)     ``clk``     ``ce_in``     9.41
Stimulus buffers (2)               ``clk``     ``ce_in``     4.70
Response schedule (2)              ``clk``     ``ce_in``     4.46
Stimulus schedule (2)              ``clk``     ``ce_in``     4.65
Fill FIFO read ports (4)           ``rclk``    ``ren_in``    10.37
Fill FIFO write ports (4)          ``wclk``    ``wen_in``    8.19
All                                                          60.50
=================================  ==========  ============  =============

The wrapper's enable is the macro's chip enable of the same cycle: the macro
reads or writes at a rising clock edge only if its enable is high before
that edge. The gate's latch takes the enable while the clock is low and
passes the next rising edge only if it was high, so the macro gets a clock
edge in exactly the cycles in which it is accessed, and its enable pin still
sees the same signal.

What changes at a gated macro's ports:

- Writes: a write needs the enable high, so the gated macro writes in the
  same cycles, at the same address, with the same data.
- Reads: with the enable low, the macro model gives undefined read data on
  the next edge; gated, the macro gets no edge and keeps the last read data.
  The gated macro is a refinement of the ungated one, because the design
  uses read data only in the cycle after an enabled read. The FIFO's read
  port stays ungated. The central response register loads on the gated
  clock of ``flight_valid``, one cycle after a release, and takes the
  expected and mask words only after a payload release, whose read enable
  read them in the cycle before. A trailer release loads zeros.
- Enable timing: the enable must also meet the gate's setup at the gate's
  clock pin. In release 1.1 the macro enables have at least 99 ps of setup
  slack at SS. The FIFO write enable is ``capture_valid``, a register with
  a synchronous clear, and the buffer enables come from core registers with
  synchronous resets, so no enable changes asynchronously.
- Macro timing: the gated pin's clock comes later by the gate's delay, so
  every input of a gated macro loses that much hold against the macro's 50
  ps hold time, and the read paths of ``u_exp0`` and ``u_mask0`` start
  later. The routed repair adds the hold buffers that this needs.
- Scan: the macros hold no scan flops, so each gate's test enable is tied
  low, unlike the other clock gates (section Scan and clock gating). In
  scan shift and capture a gated macro is clocked only when its enable is
  high, as an ungated macro writes and reads only then.
- Resets: a macro is clocked in reset only if its enable is high there,
  as it was written or read before. The review checks each reset alone.

Where a gate fits
~~~~~~~~~~~~~~~~~

A macro clock gate must not make the clock figures worse than release
1.3's, which the clock check holds as its bar (``scripts/clock_bar.txt``).
At every register and macro clock pin, insertion must stay at most 387.2 ps
in F-high and 387.8 ps in F-low at SS, 293.5 and 294.2 ps at TT and 246.0
and 246.9 ps at FF, and skew at most 60 ps. The pulses must stay at least:

=========  ==============  ==============  =============  =============
Corner     F-high high     F-high low      F-low high     F-low low
=========  ==============  ==============  =============  =============
SS         351.6 ps        348.4 ps        528.8 ps       526.0 ps
TT         358.4 ps        346.0 ps        535.3 ps       523.7 ps
FF         359.2 ps        345.2 ps        535.6 ps       523.3 ps
=========  ==============  ==============  =============  =============

A gate that makes one of these figures worse is not added. Its own delay is
the cost, and the tree builder's result moves with any change of placement:
with the same settings, the closure and release runs came out at 363.6 to
404.9 ps of insertion at SS (Core clock pulse width run record), and trial
layouts of all 23 gates (Power run record, section Trial layouts) reached
393.5 and 407.9 ps. The planned gates are:

=================================  ==========  ===============  ==========
Macros                             Clock pin   Gate enable      Saving mW
=================================  ==========  ===============  ==========
Fill FIFO write ports (4)          ``wclk``    ``write``        8.19
``u_exp0`` and ``u_mask0``         ``clk``     ``enable``       4.70
All                                                             12.89
=================================  ==========  ===============  ==========

The FIFO wrapper gates its write clock, and the pattern buffer wrapper has a
``GATED`` parameter, set on ``u_exp0`` and ``u_mask0``. The FIFO write clocks
are on the fill clock, whose tree the core clock figures do not count. The
other 17 macro clock pins (47.61 mW) wait for a tree that leaves room for a
gate's delay at the macros.

The gates are in the netlist from synthesis on, so the tree builder
balances each gate's delay against the registers (section Clock tree). On
the layout of release 1.5, ``u_exp0`` and ``u_mask0`` arrive at 372.6
and 366.4 ps at SS, within the latest register's 382.0 ps, and every
figure of the bar is met.

Measured and not planned
~~~~~~~~~~~~~~~~~~~~~~~~

- Register clock gates: most register power is behind the existing gates
  already (the lane pipeline, the lane FIFO entries, the dispatch stages and
  the Benes pipelines). Of the flops whose clock runs in every cycle, 2,250
  in 186 groups load a new value in at most a quarter of the cycles. Gating
  every group would save at most 3.44 mW (1.9%), but each group has an
  enable of its own. The largest, the schedule advance copy, would save
  about 0.70 mW (0.4%) with one gate on its 448 flops. Each such gate is a
  new branch of the tree, which moves the tree as above, so none is planned.
- Hold buffers: the 6,421 hold buffers draw 0.92 mW. The hold census puts
  2,215 of them on pins whose slack would be 0 or more without them in
  func_high; they draw about 0.32 mW (0.2%). The rest pad functional paths
  between gated subtrees and the 50 ps hold time of the macro inputs. Not
  planned.
- Clock tree: the buffers draw 9.97 mW, 7.63 mW of it in the leaf buffers.
  Less of it needs fewer or smaller buffers or shorter wires, that is a
  different tree, and the clock figures must not get worse. Not planned.
- Threshold voltage mix: leakage is 2.65 mW, of which the standard cells
  draw 0.20 mW (0.1%). Not planned.

Goal
~~~~

Release 1.2's power goal is release 1.1's figure less the planned saving,
with what trial 8 measured for the six ``ICGx8DC`` gates (0.06 mW) and its
255 added hold buffers (0.05 mW): 181.42 - 12.89 + 0.06 + 0.05 = 168.64 mW.
The sign-off configuration holds it as the project's own goal on
``power_mw``, at 168.7 mW. It is 7.0% below release 1.1, against the 5%
(172.3 mW) that a release needs. The saving is the workload's: at full fill
density the FIFO write ports are active in about 88% of the cycles, and
peak power is almost unchanged.

Outcome
~~~~~~~

Release 1.2, built by ``make signoff`` from a clean checkout of commit
``9fcb632``, drew 168.58 mW on the workload, 12.84 mW (7.1%) below release
1.1 and within the 168.7 mW goal. The Liberty power of the six gated
macros (the FIFO macros with both ports) fell from 36.44 to 23.57 mW, the
gates drew 0.06 mW and the 255 added hold buffers 0.05 mW, and timing,
static drop, routing, the SLVT share and the clock figures were no worse
than release 1.1's (Release sign-off runs, section Release 1.2).

Release 1.5 lays release 1.4's RTL out with the gates in the netlist and
draws 168.52 mW, within the goal (Release sign-off runs, section Release
1.5).

Estimates
---------

The SRAM models are typical only, so all figures that rest on them are
estimates: the 240 ps derated read, the 420 ps macro read path budget, the
macro hold delay behind the 13,000 hold buffers, the 2.5 mW per macro in the
IR-drop analysis, the power saving of the macro clock gates, whose models
charge a full access on every clock edge, and every slack and clock figure
of the run records that includes a macro pin.
