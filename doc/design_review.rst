Pectolite-SDE design review
===========================

The plan was reviewed by reviewers who had no part in it and were given only
the requirements and the plan, and who worked concrete cases through it step
by step to show each fault with a failing case. The plan was then fixed, and
the specification describes the fixed design.

Findings R1 to R12 come from the first review, C1 to C6 from a second review
of the plan, and J1 to J8 from the review of the clock mux join change after
the RTL freeze (Clock mux join review).

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1. Set swaps stall the stimulus
     - Full-density sets of 256 words play in 273 cycles, but the next set's
       expected and mask halves freed one round trip after its stimulus half
       and then needed 256 writes each. At a round trip of 40 cycles the
       payload share fell to about 830 words per 1000 cycles, and waiting
       expected words also blocked stimulus in the in-order FIFO.
     - serious
     - Each buffer type swaps at its read pointer, and the dispatcher
       reads the FIFO with two cursors (stimulus and schedule, expected and
       mask), so waiting expected and mask words do not block stimulus.
     - ``+test=workload`` and ``+test=round_trip``, back-to-back full-density
       sets at round trips of 0, 40 and 64 cycles, at least 937.5 payload
       words per 1000 cycles
   * - R2. A response swap leaves a release gap
     - The response swap took effect one cycle after the last compare, with
       reads three cycles ahead of release, so 7 to 8 cycles passed without a
       release while the devices kept sending. Each swap added 8 words, and
       the 32-word alignment FIFOs overflowed by the fourth swap.
     - serious
     - Both swaps happen at the read pointers (R1), so neither stream has a
       gap.
     - ``+test=workload``, peak alignment FIFO occupancy at the skew plus 3
       over at least 10 swaps
   * - R3. The lane disable rule switches off the healthy lanes
     - With lane 3 dead or 40 words late, lanes 0 to 2 filled to 32 words and
       overflowed first, so they were disabled and the faulty lane stayed. A
       time-out shorter than 32 cycles also fired on every lane at a common
       pause.
     - serious
     - On an impending overflow the enabled lanes that are still empty are
       disabled as late. The time-out counted only while another enabled lane
       held a word. C2 and C4 change both rules (see below).
     - ``+test=lane_errors``, with a dead lane, a lane 33 words late, and a common
       stimulus pause that disables no lane
   * - R4. A reset of one side is not carried across the crossings
     - A ring reset alone cleared the toggle request while the acknowledge
       stayed 1, so the core wrote 0 to address 0. A core reset alone lost or
       repeated a ring write, ``fill_tready`` stayed 1 for a fill cycle after
       ``fill_rst_n`` fell, and a jump of the Gray write pointer to 0 let the
       core read a stale entry.
     - serious
     - A four-phase level handshake that idles at 0, with both ends reset by
       either reset through a reset synchronizer. Ring requests during a core
       reset are answered with an error, ``fill_tready`` falls at once in a
       fill reset and at a ``fill_clk`` edge in a core reset, through the
       ready register, and the FIFO pointers are cleared only through a
       flush handshake.
     - ``+test=reset_core``, ``+test=reset_fill_ring`` and
       ``+test=reset_all``, each reset alone in every cycle of a ring transfer
       and of a fill beat, at the minimum length, with an access in the first
       cycle after each reset ends
   * - R5. The clock mux flops have no scan clock
     - The leg enable synchronizers ran on ``pll_a_clk`` and ``pll_b_clk``,
       which scan shift does not define. They broke full scan, and shifted
       data could leave both enables at 1 when ``scan_mode`` fell.
     - serious
     - Test muxes give those flops ``scan_clk``, ``scan_mode`` holds both PLL
       enables at 0, and ``scan_clk`` is the mux's third leg.
     - The scan shift simulation through every chain, the mux flops
       included, and a scan shift sign-off with no unclocked register
   * - R6. A zero-delay simulation cannot see the 4.6 ps pulse margin
     - Rise and fall delays differ by 3 to 25 ps per stage in ICG, OR and
       buffer cells at SS, so a pulse of about 320 ps could reach the flops
       while the simulation showed 354.6 ps.
     - serious
     - A 350 ps minimum pulse width on ``core_clk`` in the functional
       constraints, cells with balanced rise and fall in the mux and tree,
       and the pulse width measured at every corner. Not yet met as built:
       the NOR3 and inverter join took the OR3x2's 16 ps lag away, but the
       buffer tree's own lag differs by about 5 ps between SS and TT, and
       the narrowest low pulse, given in Pectolite-SDE integration notes,
       section Clocks, is listed as a miss (clock mux join review, J1 and
       J2).
     - ``make clock-check`` at every corner, which alone measures the 350
       ps target, and ``+test=mode_switch`` on the RTL and
       ``make modeswitch-netlist`` on the routed netlist
   * - R7. The floorplan table does not fit
     - At five lanes three stacked fail logs need 252 um against 218 um. At
       four lanes the columns left 4 um at pin edges, the east region could
       not hold the stimulus macros and pack logic, and the outline left out
       the keep-out (62% utilization instead of 60%).
     - serious
     - The plan fixes the arrangement and the rules (8 um at each pin edge,
       12 um between facing pin edges, halos for hold buffers). The
       floorplan script derives the positions for the chosen ``SITES`` and
       stops when a region or channel is short, and the outline of 248 x 206
       um counts the keep-out.
     - The floorplan check, and the region table in Pectolite-SDE
       specification, section Floorplan
   * - R8. A separate test mux puts the 380 ps insertion out of reach
     - ICG, OR2 and an AO22 test mux take 172 to 178 ps in RVT (111 ps in
       SLVT) at SS, and the tree adds 260 to 300 ps plus 40 ps of trunk, 371
       to 440 ps in all.
     - serious
     - ``scan_clk`` is the third leg of the glitch-free mux, joined by one
       OR3. Mux and clock buffers are SLVT, the trunk is double-width on M6
       and M7, and each segment has a budget (60, 60, 150 and 80 ps, with 30
       ps of margin). Not yet met as built: the trunk routes at double
       spacing only, and the tree builder's 11 to 19 stages give 395.5 ps
       at SS in F-high and 397.1 ps in F-low on the released layout
       (363.6 to 397.9 ps over the closure runs), listed as a miss.
     - ``make clock-check`` at SS, TT and FF in both rate modes on the
       routed layout
   * - R9. Case analysis leaves the mux untimed in the flow
     - The timer passes no rising edge through a clock gate whose enable is
       held at 1, so the flow's tree and repair left out the mux delay that
       sign-off counts.
     - minor
     - Case analysis of 0 on the unselected leg only. The flow leaves the
       live enables free. ``scan_en`` is held at 0 in the functional modes
       in the flow as in sign-off, and shift paths are repaired in the
       same session as the functional ones.
     - The early sign-off run in CI, and the insertion script
   * - R10. A ring byte just after the ring reset is lost
     - Bytes that arrived during the synchronous release were dropped, and
       the parser could start mid-frame and take data as a header.
     - minor
     - Ring input is captured in flops without reset, and a frame that
       starts before the release is dropped whole.
     - ``+test=ring``, with a frame in the first cycle after ``ring_rst_n``
       rises
   * - R11. The rotator takes each slot's bits from the next slot's start
     - With an advance of 64 in each slot, slot 0 got stimulus word 1, and
       word 0 was never sent.
     - minor
     - The slot's own start offset and window are registered for the rotator
       before the window update.
     - ``+test=workload`` and runs with mixed advances, against the reference
       model
   * - R12. Hold buffers are understated
     - The 2,600 macro inputs each need 50 ps of hold at each corner, which
       takes about 13,000 buffers rather than 8,000.
     - minor
     - The planned cell count and the halos are sized for 13,000.
     - The placed cell count in the run records
   * - C1. Responses are compared against an old mask
     - No order was fixed for tagged beats. With 40-word sets sent as 10
       stimulus, 10 expected and then 10 mask beats and a round trip of 10
       cycles, the responses of set 2 were compared before its mask was
       written, against the mask of set 0.
     - serious
     - Beat types may come in any order. A response word is released only
       when its expected and mask words are written. The stimulus is held at
       most 16 payload words ahead of the expected and mask words written,
       so that responses never wait long enough to fill an alignment FIFO
       when the lanes are close in skew. ``ERROR.EXP_WAIT`` is set if a lane
       fills while the release waits.
     - ``+test=schedule``, the C1 case as a full compare
   * - C2. One faulty device disables every healthy site
     - A stray word on lane 0 at idle made lanes 1 to 3 time out. Two
       repeated packets on lane 0 made the empty healthy lanes late at the
       overflow.
     - serious
     - A lane is owed a word for each word sent. A word that arrives while
       the lane is owed nothing disables that lane (stray), and a trailer
       with the wrong sequence number at the FIFO input disables it
       (sequence). Only lanes that are owed words can be late or time out.
     - ``+test=packet_errors``
   * - C3. The response schedule can be overwritten while responses are owed
     - Schedule writes were allowed as soon as the sequencer stopped, while
       responses to the last packets were still owed.
     - serious
     - Schedule beats are written only while the engine is idle, which is
       while ``STATUS.IDLE`` is 1 (Pectolite-SDE interface, section
       Registers).
     - ``+test=schedule``
   * - C4. The engine hangs with no error when no site responds
     - The time-out counted only while another lane held a word. With no
       enabled site responding it did not start, and the run did not end.
     - serious
     - The time-out counts while the lane is owed words and receives none.
       Once every lane is disabled, the owed words are stepped through
       without compare, so the run ends.
     - ``+test=lane_errors``
   * - C5. After a core reset the rest of a set is taken as a new set
     - After a core reset alone, the remaining beats of the set that the fill
       was sending were taken as the start of a new set.
     - serious
     - An in-set flag on the fill side that only the fill reset clears. After
       a core reset alone, the beats up to and including the next
       ``fill_tlast`` are accepted and dropped.
     - ``+test=reset_core``
   * - C6. A short select pulse gives a 20 ps clock pulse
     - With ``pll_a`` edges at 0, 709, 1418, 2127 and 2836 ps and ``pll_b``
       edges at 19, 1083, 2147 and 3211 ps, the select went to ``pll_b`` just
       before 0 and back at 1100 ps. Both PLL legs were turned on, and
       ``core_clk`` had a low pulse of 20 ps.
     - serious
     - The mux holds the select in a register and takes a new value only
       once the leg that it last chose is on, and both legs act on that held
       value.
     - ``+test=mode_switch`` with select pulses of 0.5 to 5 ns, and the
       clock check (pulse widths at every corner)

C2 and C4 change the time-out and late rules of R3. Under R3 a lane's
time-out counted only while another enabled lane held a word, so that a pause
common to every lane could not trip it. That reference fails when the other
lanes are the faulty ones. A stray word on one lane started the count on all
the others (C2), and with no lane responding nothing started it at all (C4).
The count of owed words gives each lane a reference of its own. A lane that is
owed words and receives none is slow, whatever the other lanes do, and a lane
that is owed nothing cannot time out, so a common pause in the stimulus still
disables no lane. For the same reason the late rule now takes only the empty
lanes that are owed words.

Clock mux join review
---------------------

The change that joins the mux legs in a NOR3x2 and a CKINVDCx8 in place of
the OR3x2, and feeds each PLL leg's clock gate straight from its port, was
reviewed in the same way before it was built, by a reviewer who had no part
in it and was given the requirements and the change. The cases were worked
on a routed layout of the change with its extracted parasitics at SS, TT and
FF, on the SLVT Liberty tables of the join cells, and in a simulation of the
mux with the kit cell models.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - J1. The low pulse is missed at every corner, by most at TT and FF
     - In F-high the narrowest low pulse was 346.7 ps at SS and 343.6 ps at
       TT and FF, while the timer's own pulse-width check on ``core_clk``
       listed no violator.
     - serious
     - The miss is listed with its figures at every corner, and only the
       clock check is named as covering the 350 ps target (R6).
     - ``make clock-check`` at SS, TT and FF in both rate modes
   * - J2. The join moves the margin to the high pulse, and the tree's slew
       spends the rest
     - NOR3x2 and CKINVDCx8 fall 2.6 to 4.3 ps earlier than they rise. Tree
       inputs at 80 to 93 ps of slew added 4 to 6 ps of fall lag each, and
       the lag spread over the pins by 10.1 ps at SS, against the 9.2 ps
       that two 350 ps phases leave in 709.2 ps.
     - serious
     - Worked in the closure runs (clock pulse run record). Leaving the
       macro clock pins on the tree brought the spread to 8.7 ps at SS, but
       the tree's lag is about 5 ps larger at TT and FF than at SS, so no
       join meets all corners; a tree of matched inverter pairs is the next
       attempt. Listed as a miss.
     - ``make clock-check`` at every corner
   * - J3. The pulse width rests on the PLL pins' slew, which was not stated
     - With the constraints' BUFx4 driver the leg gates see 31 ps at SS and
       shift the fall by 1.0 ps. A 60 ps edge at the pin would shift it by
       4.3 ps.
     - minor
     - Pectolite-SDE integration notes state the edge that the figures
       assume at both PLL pins.
     - The clock check with the constraints' driver
   * - J4. Gate enable timing after the port feed holds
     - The gating check on ``u_leg_a_icg`` has 228.5 ps of setup and
       363.7 ps of hold slack at SS.
     - none
     - No fault found.
     - The gating checks in both rate modes
   * - J5. Case analysis and the generated clock hold
     - ``ref_name =~ CKINVDC*`` finds exactly one cell in ``u_clock_mux*``,
       synthesized and routed, and ``core_clk`` has the sense of ``pll_a``.
       No arrival reaches the unused NOR3 inputs in either rate mode.
     - none
     - No fault found. The inverter's do-not-touch flag keeps repair from
       swapping it.
     - The early sign-off run, which fails on a constraint that matches
       nothing
   * - J6. With the kit's own Liberty the scan leg passes no rising edge
     - In scan shift the scan leg's enable is held at 1, and the kit's SEQ
       Liberty then passes only the fall through the gate, so a timer
       reading it finds no clock at the core registers.
     - minor
     - None in the RTL. Sign-off and the flow both time the edge, and the
       hand-off views time the block as a whole, so no integrator's timer
       reads the gate. The scan leg as an AND2 of ``scan_clk`` and
       ``scan_mode`` would remove the dependence. The view sessions did read
       the gate, in OpenROAD (finding S7); since release 1.3 they read the
       Liberty as sign-off does, and the integration notes say how a timer
       of the block's netlist must read it.
     - Sign-off's scan_shift slack on the routed layout
   * - J7. The hand-over with a held select holds
     - 20 seeds of 1000 select changes each way, a quarter of them pulses of
       0.5 to 5 ns, never opened both gates, cut a leg pulse or produced a
       ``core_clk`` pulse under 354.6 ps.
     - none
     - No fault found.
     - ``+test=mode_switch`` and ``make modeswitch-netlist``
   * - J8. ``core_clk_out`` is driven from a leaf, not from the clock root
     - Its driver takes a register leaf net, so its edge leaves about
       397 ps after ``pll_a_clk`` at SS, while the documents said it came
       from the clock root.
     - minor
     - After the tree is built the driver is fed from the mux output, ahead
       of the tree, so the chip's serializer tree can reach the mean arrival
       at the registers. The integration notes give the lead at each corner.
     - ``make clock-check``, row ``forward_lead``, and its case in ``make
       clock-check-case``

Scripted trunk review
---------------------

The plan for a scripted trunk of matched inverter pairs (Pectolite-SDE
specification, section Scripted trunk) was reviewed in the same way, by a
reviewer who had no part in it and was given the requirements and the plan.
The reviewer worked five cases on the routed layout of trunk version 11
(Scripted core clock trunk run record) with its extracted parasitics, one
corner and one mode at a time: the farthest macro clock pin at SS, the
narrowest pulse at FF, a gated lane branch, scan shift hold through the scan
leg, and the port registers' mean arrival that the port budgets count from.
The trunk is not in release 1.1, so each finding is covered by the run or
check that showed it and by the trunk's record.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - T1. The insertion budget cannot close below the taps
     - The farthest macro clock pin (lane 2's fail log) arrives at 425.2 ps
       at SS and the latest register at 431.1 ps. The H-tree takes 152.6 ps
       of its 120, and 113 to 124 ps lie below the tap against 70. The
       uniform 4 x 4 taps reach 29 to 4,392 registers, so the dense west
       taps need four or five buffer levels, and the tree-stage estimate ended
       30 to 33 ps before the routed leaves.
     - serious
     - The plan now gives the measured segments and says that it does not
       close. Taps at the centres of equally loaded clusters, or a fifth
       level over the dense west half, would be the next change. Release 1.1
       keeps the tree builder's tree.
     - ``make clock-check`` insertion at SS, and the trunk record's
       segment table
   * - T2. The pulse budget does not add up, and the SS low pulse is missed
     - At SS the low pulse at lane 4's FIFO write pointer is 349.8 ps: the
       join gives -1.3 ps of fall lag, the trunk and H-tree +1.6 ps, four
       tree builder buffers +3.1 ps, two inverter pairs +0.5 ps and the leaf
       +1.0 ps. Pairs cancel only when both inverters see the same input
       slew: at FF the level 2 and 3 inverters see 88 and 67 ps and leave
       +2.1 ps.
     - serious
     - Budget the lag along the deepest allowed path at each corner, build
       the levels below the taps from matched pairs or limit them to two
       buffers, and hold the H-tree's input slews to what the pairs assume.
       Listed as the trunk's pulse miss.
     - ``make clock-check`` pulses at SS, TT and FF
   * - T3. The site input window is spent on clock variation and hold
       buffers
     - The port reference pin shares only the trunk with the site port
       registers. In func_high at SS ``site_rx_data[319]`` launches from the
       reference at 413.2 ps and is captured at 321.6 ps, so 91.6 ps of the
       367.9 ps window go to derated clock paths and 253.7 ps of the rest
       to the input buffer and seven hold buffers, with 0.67 ps of setup
       slack left (85.2 ps at FF in scan shift, 0.21 ps of hold slack).
     - serious
     - Shorten the port registers' own clock paths below the taps (no pads,
       fewest levels), and derive the port windows from the spread between
       the reference and the port registers on the tree that is built.
     - Sign-off slack of the site ports in all three modes
   * - T4. The failing func_high path carries hold buffers that no mode
       needs
     - The -1.4 ps path from the dispatcher's expected stage to the response
       cursor carries four hold buffers (133.9 ps at SS), but its hold slack
       through them at FF is 159 to 184 ps in every mode; the clock tree
       and the balance pads changed after they were put in.
     - minor
     - Remove hold buffers whose paths keep more than their own delay and
       the margin at FF in every mode, before the last setup repair.
       Applies to the trunk; the release's repair is unchanged.
     - The trunk record's routed timing
   * - T5. Clock gates above 40 ps of input slew remain after the move
     - After routing, 37 clock gates see more than 40 ps at SS, up to
       51.9 ps. 17 of them hang on tap 8, which drives 19 split copies and
       has 45.2 ps at its own output; moving a gate near its driver cannot
       mend a slew that the driver's load sets.
     - minor
     - Limit the split copies on one tap net or buffer them, and state the
       rule as a slew limit at the gate's clock pin.
     - A slew report at every clock gate's clock pin on the routed trunk
   * - T6. Four register file read clocks are outside the clock check
     - The reviewer counted 15 macro clock pins among the check's 30,061 and
       found the four FIFO read clocks on the tree but not checked.
     - none
     - Not confirmed: the check's pins include all 19 macro clock pins of
       ``core_clk``, read clocks included, on the release and trunk layouts.
       The check now prints that count, adds any that the timer does not
       list, and has a case with a late read clock.
     - ``make clock-check-case`` (late read clock)

Second trunk review
-------------------

The plan for a second trunk (Pectolite-SDE specification, section Second
trunk plan) was reviewed before any build by a reviewer who had no part in
it and was given the requirements and the plan. The reviewer worked six
cases with version 11's stage traces, the Liberty tables, the sink list of
the release 1.1 placement, and timer runs on routed version 11 (func_high,
SS and FF) and on release 1.1 (scan_shift, FF): the farthest macro clock
pin at SS, the narrowest pulse at FF, the densest tap, a gated lane FIFO
branch and a split gate copy, a site port register against the port
reference, and scan shift hold through the scan leg. Electrical drive and
equal depth held. The seven findings below were shown. Because S1 and S2
put the budget out of reach, the plan was corrected and not built, so each
finding is covered by the corrected figures rather than by a run of the
trunk.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1. Square-law wire delays put the tap 15 path at about 397 ps
     - Version 11's own wires cost 8.0 ps over 27.3 um and 13.2 ps over
       32.8 um, where the plan's law gives 3.9 and 6.5 ps. With the measured
       costs the trunk takes 95.0 ps, not 77.0, and the path 396.9 ps
       against 375 ps.
     - serious
     - The budget is recounted with the measured stage costs. No structure
       found adds up to 375 ps, so the trunk is not built and release 1.1
       stays.
     - The specification's corrected budget table and the run record
   * - S2. The farthest macro clock pin is 113 um from its tap and loads
       it like 53 registers
     - Lane 0's fail log clock pin stands at (60.6, 135.1) um, 41.6 um
       above the macro centre that the clustering used, outside its
       cluster's box and 113.4 um from the tap. Its 25 fF pin makes a
       ``BUFx12f`` leaf take 32.3 ps at SS, against 20 ps. Version 11
       reached that pin at 423.2 ps.
     - serious
     - A further trunk must cluster macros by their pins and give each
       macro pin a leaf of its own, budgeted as its own row.
     - The specification's list of faults for any further trunk
   * - S3. The planned slews cannot hold at the planned stage lengths
     - In version 11 every two-load branch of 33 um or more left 54 to 67
       ps of slew. The plan's 52 um second halves of level 1, a 56.9 um
       level 3 branch and its sub-buffer nets of 111 to 157 um (41 to 44
       ps at the driver alone) exceed its 45 and 40 ps limits.
     - serious
     - Counted in the corrected budget: a sub-buffer level costs 34 to
       40 ps, which is part of why the budget does not add up.
     - The corrected budget
   * - S4. An ``ICGx2`` head cannot meet 28 ps
     - A copy driving three or four leaf buffers takes 49.3 to 61.4 ps at
       SS with 82 to 110 ps of slew, so gated registers come 29 to 42 ps
       after the ungated ones of the same tap at SS and 12 to 18 ps at FF.
     - serious
     - A further trunk must use ``ICGx8DC`` heads (24.0 ps at 16 fF) or a
       matching head for ungated pins. The corrected budget uses the
       faster head.
     - The corrected budget
   * - S5. Site port registers sit about 26 ps before the mean arrival
     - All 665 site port registers are ungated and 88% of the clock pins
       are gated, so with S4's heads the mean lies 25.7 ps after them at
       SS and 16.2 ps at TT, against 15 ps.
     - serious
     - Follows S4; matched heads remove it. Release 1.1 keeps sign-off's
       port skew at 6.1 ps.
     - Sign-off clocks check on release 1.1
   * - S6. The pulse table leaves out the first trunk inverter, and buffers
       below the tap lag more than planned
     - From the join output to the tap 15 input the lag grows by 4.3, 3.7
       and 3.4 ps at SS, TT and FF. ``BUFx16f`` and ``BUFx12f`` delay the
       fall 1.5 to 3.0 ps more than the rise at FF, so three buffers leave
       an ungated register's low pulse at about 349.6 ps at FF.
     - serious
     - The specification now gives these lags. A further trunk must
       balance the buffers below the tap with an inverting pair.
     - The specification's list of faults for any further trunk
   * - S7. Scan shift timing of the core registers, and the test clock mux
       registers' arrival
     - In OpenROAD's timer the scan leg's clock gate, whose enable the
       scan_shift constraints hold at 1, passes no rising edge, so 30,320
       of 30,646 register clock pins have no scan_clk arrival there. The
       flow's own timer does pass it: release 1.1's routed scan_shift
       report puts the clock mux registers at 286.8 ps and a core register
       at 398.1 ps at SS, 111.3 ps apart, so the plan's statement that
       they are balanced was wrong.
     - minor
     - The plan's statement is withdrawn. Hold across that skew is
       repaired by the flow and checked by sign-off, which times the core
       registers in scan_shift. The hand-off's scan_shift constraints are
       resolved in OpenROAD's timer, so their port reference is the mean
       over the 326 registers behind the test clock muxes (341.4 ps at SS,
       at ``u_config.u_ring_node.overrun``), where sign-off's session takes
       a core register. Release 1.1 and 1.2 listed this in the README and
       did not mend it. Release 1.3 resolves and checks the constraints on
       a run-time copy of the SEQ Liberty without the condition that turns
       the rising arc off, as sign-off reads it (``scripts/timer_liberty.tcl``):
       the scan_shift reference at SS is now a core register, at a mean of
       359.5 ps, and with sign-off's own parasitics the view session takes
       sign-off's pins (Clock latency and scan reference run record).
     - Sign-off hold in scan_shift at FF (release 1.1 passes);
       ``make check-views`` and ``make check-views-reference-case``

Power recovery review
---------------------

The power plan (Pectolite-SDE specification, section Power) was reviewed
before any RTL by a reviewer who had no part in it and was given only the
specification, the interface and the plan. The reviewer worked a slot
boundary at each gated macro, a schedule table rewritten during traffic,
loop ends and buffer swaps, each reset alone in mid-slot and the first
cycle after it, a rate switch in mid-slot, scan shift and capture through
the new gates, and the tree's depth and insertion with the added gates,
and recomputed every figure of the plan. The arithmetic held. The schedule
rewrite, the loop ends and swaps (the pattern macros have one port, so a
half is never read and written in one cycle), the rate switch (the old
clock stops low with the gate's latch open and its enable steady), the ring
reset, scan (no flop sits behind the new gates) and the FIFO crossing (the
read side waits at least two core edges for the synchronized pointer) held
as planned. The eleven findings below were shown, and the plan was
corrected before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 30 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1. The use of ``u_exp0`` and ``u_mask0`` read data cannot be
       decided from the documents
     - A slot is read from half 0 and its release is then held. If a
       register took the read data in a later cycle, a gated macro would
       give the old word where the ungated one gave an undefined one, and
       the testbench would no longer see random data there.
     - low
     - Checked in the RTL: the central response register loads only on the
       gated clock of ``flight_valid``, one cycle after ``release_word``,
       and takes the read data only for a payload release, whose
       ``read_en`` enabled the read in the cycle before. A trailer release
       loads zeros. The plan states this.
     - The RTL of the response control; the locked testbench on the RTL
       and the routed netlist
   * - P2. Hold at the gated macros' inputs and the start of their read
       paths are not planned
     - Each gated pin's clock comes 11 to 20 ps later, so every input of
       the six macros loses that much hold against its 50 ps hold time,
       and the read paths of ``u_exp0`` and ``u_mask0`` start later.
     - medium
     - The plan now states it. The routed repair adds hold buffers where
       needed, and trial 8 needed 255 more (6,676 in all), with the flow's
       hold slack at FF unchanged at 12.5 ps and its setup slack at SS
       better (39.9 against 37.5 ps).
     - Trial 8; the hold census against release 1.1; sign-off timing at
       every corner
   * - P3. The power goal has no margin, and the gates' power is taken
       from the small gates
     - The goal sat 0.06 mW above the estimate, while six ``ICGx8DC``
       gates and about 420 more hold buffers would each use that up. The
       3.75 mW per core pin did not follow from 1.345 pJ at 1.41 GHz.
     - medium
     - The plan now takes the gates' power (8.8 to 10.6 uW each) and the
       added hold buffers (0.05 mW) from trial 8, and the goal becomes
       168.7 mW. The 3.75 mW comes from the workload's mean core clock,
       1,393 MHz over its 5,850 ns with the clock mux start. Both halves of
       the response buffers are accessed 37.2% of the time.
     - Trial 8's power check; the release's sign-off run
   * - P4. It cannot be decided whether the power check charges a gated pin
       at the gated rate
     - If the check propagated the clock through the gate at the full
       rate, the saving would not show in the measurement.
     - medium
     - Measured: the check's activity gives the gated pins of ``u_exp0``
       and ``u_mask0`` 525 MHz against 1,393 MHz, and trial 8 draws 12.84
       mW less than release 1.1.
     - Trial 8's power check
   * - P5. The base layout might not be release 1.1's, on whose arrivals
       the choice of gates rests
     - Run results move with any change, and ``u_exp0`` and ``u_mask0``
       have 3.9 to 4.9 ps of room.
     - medium
     - The layout is built from the RTL's netlist, gates included, so the
       tree builder balances each gate's delay on whatever placement comes
       out. The clock check holds every built layout to release 1.3's
       figures, gated pins included.
     - The clock check's bar rows
   * - P6. The criteria leave out the high pulse
     - A gate at sharp input slew can pull a fall 3 ps early, against 1.6 ps
       of room above 350 ps at SS.
     - medium
     - The high pulses of release 1.1 (351.6, 358.4 and 359.2 ps) are now
       among the figures that must not get worse. The clock check takes
       both pulses at every macro pin, and in trial 8 the narrowest are
       still at registers and equal release 1.1's.
     - The clock check at SS, TT and FF
   * - P7. Clock figures are given only at SS and only for the core clock
     - The fill tree and the TT and FF arrivals are not shown.
     - low
     - The plan now gives the gated pins at SS, TT and FF and the fill
       clock's spread: the four FIFO write clocks arrive 19 to 20 ps later,
       and the spread of the fill clock's pins grows from 6.5 to 21.7 ps at
       SS. No limit applies to it, and its timing is signed off with it.
     - Trial 8; sign-off timing
   * - P8. An enable with an asynchronous reset term could glitch a gate
     - A reset asserted just before a rising edge could change the enable
       inside the latch's setup time.
     - low
     - Checked in the RTL: the FIFO write enable is ``capture_valid``, a
       register with a synchronous clear, and the buffer enables come from
       core registers with synchronous resets. Neither has an asynchronous
       term.
     - The RTL; sign-off timing of the gates' enables
   * - P9. The tied-low test enable departs from the scan convention
     - The specification says that every clock gate's test enable is tied
       to ``scan_en``.
     - low
     - Section Scan and clock gating now names the exception and its
       reason: no flop sits behind a macro gate, so shift needs no forced
       clock there. The scripts find the gates by their macro pins, not by
       name. The project has no ATPG run.
     - The scan shift simulation on the routed netlist
   * - P10. ECO mechanics
     - Room beside each leaf buffer, the cell and the enable polarity were
       not stated.
     - note
     - The gates are the RTL's own instances, placed and clocked by the
       flow like every other clock gate. Each enable is the macro's enable,
       which is active high like the gate's, and the equivalence proof of
       the routed netlist to the RTL covers it.
     - The equivalence proof
   * - P11. The saving depends on the workload
     - At full fill density the FIFO write ports are active in about 88% of
       the cycles and save about 1.5 mW, and peak power is almost
       unchanged. The saving rests on the typical-only macro models.
     - low
     - The integration notes give release 1.2's power as a workload figure
       and keep supply and drop budgets on the ungated figure, and section
       Estimates lists the saving.
     - The integration notes
