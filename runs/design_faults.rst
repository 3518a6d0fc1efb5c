Seven design faults of release 1.3
==================================

Release 1.3's layout was signed off with seven faults that legal input can
reach at the ports: six in the RTL and one in the clock structure. Each was
mended at its cause, and each has a test in the project's testbench or a
row in the project's clock check that fails on release 1.3 and passes on
release 1.4. All of the RTL, constraint and flow changes went into one new
layout (release 1.4; Release sign-off runs, section Release 1.4).

The testbench runs below come from the four-state simulator with seed 1 on
the testbench of release 1.4, once with the RTL of release 1.3
(``2fb5008``) and once with the mended RTL. The sign-off command runs the
same twelve runs in Verilator.

.. list-table::
   :header-rows: 1

   * - Fault
     - Run that checks it
     - Release 1.3 RTL
     - Mended RTL
   * - 1. A second late lane makes the others overwrite their alignment FIFOs
     - ``+test=lane_errors``
     - 91 false ``site_fail`` pulses in each of lanes 0, 2 and 3, and the
       lane FIFO assertion fires
     - pass
   * - 2. A set whose sum of advances is not a multiple of 64 stops the run
     - ``+test=schedule``
     - the fill stalls, 190 of 427 stimulus words sent
     - pass
   * - 3. A core reset moves ``fill_tready`` between ``fill_clk`` edges
     - ``+test=reset_core``
     - 45 changes of ``fill_tready`` away from an edge
     - pass
   * - 4. F-low misses the full rate at a round trip of 64
     - ``+test=f_low``
     - 936.87 payload words per 1000 cycles, a gap of 2 cycles
     - 937.5, no gap
   * - 5. A round trip of TIMEOUT - 1 times every lane out
     - ``+test=lane_errors``
     - ``LANE_STATUS`` 000f801f at TIMEOUT 20, 63 and 200
     - pass
   * - 6. A status 1 ring response carries the read data
     - ``+test=ring``
     - 10 responses with the LOOPS value in place of the request's data
     - pass
   * - 7. ``core_clk_out`` leaves after the site ports' reference
     - ``make clock-check``, row ``forward_lead``
     - lead of -16.2 ps at SS (F-high) against at least 174.0 ps
     - lead of 256.1 ps against at least 172.2 ps

Late lanes
----------

The late rule read a registered overflow flag, so a lane was judged late one
cycle after the arrival that the rule names, and the leading lanes took that
arrival with no release. They then sat at 30 unclaimed words, and every
further cycle with an arrival and no release (a second late lane, or one
more missed word) raised them by one, until arrivals overwrote stored words.
The lanes now compute, a cycle ahead from ``site_rx_valid``, whether the
next arrival meets 29 or 30 unclaimed words, and the alignment control
disables a late lane and goes on with the release in the cycle of that
arrival. A lane that meets 30 with no release is disabled at once. The new
cases in ``+test=lane_errors`` stop lanes 1 and 4 at words 150 and 152, and
lanes 3 and 0 at words 100 and 117:

.. code-block:: text

   MISMATCH [37410.419 ns] lanes 1 and 4 silent from words 150 and 152: lane 0 gave 91 site_fail pulses, expected 0
   ERROR: rtl/sde_lane.sv:419: [ProcAssertFail] concurrent assertion failed

Per-set stimulus
----------------

The interface defined the stimulus as one bit stream over all sets, so a set
whose advances consume more bits than its own words needed words of sets
ever further ahead, whose beats lay behind expected and mask beats that the
buffers could not take. The interface now gives each set its own stream,
with the bits past its words read as 0 (interface, Sequencer and stimulus).
The prefetch reads a set's words and, when its sum of advances leaves a
remainder, one zero word, and the window drops what is left of the set and
returns its offset to 0 at the set's last slot. Sets whose sums are
multiples of 64, which is every set of the other runs, behave as before. The
new cases of ``+test=schedule`` send 40 sets of 100 bits, 5 sets of 60 bits,
3 padded one-slot sets and five patterns of remainder sets back to back:

.. code-block:: text

   MISMATCH [24650.944 ns] fill stream stalled with 80 beats left (fill_tready 0)
   MISMATCH [27800.419 ns] 100 bits a set: 190 of 427 stimulus words sent

The last five patterns were added because the sign-off command's mutant
check left a window mutant (a double pop that meets a push) alive; they
fail 149 times with it (Mutants, coverage and the response guards,
section Release 1.4).

Fill handshake at a core reset
------------------------------

``fill_tready`` was the AND of the ready register and both reset copies, so
a core reset moved the pin between ``fill_clk`` edges, and the block and a
controller that samples the pin at the edge could disagree about a beat.
The core reset now reaches the pin only through the ready register, at the
first or second edge after ``core_rst_n`` falls, and acceptance and the
in-set flag follow the same registered value. A monitor in
``+test=reset_core`` flags any change of the pin away from an edge:

.. code-block:: text

   MISMATCH [43825.444 ns] fill_tready changed to 0 0.684 ns after a rising fill_clk edge (core_rst_n 0)

The fill driver's check that the pin is 0 during a reset now starts at the
third edge of a core reset, as the interface allows; it fails 60 times on a
fill side whose ``fill_tready`` stays 1 through a core reset.

F-low rate at a round trip of 64
--------------------------------

The fill FIFO's read port went to the stimulus and the expected and mask
cursors in turn. At a round trip near 64 the FIFO is full and the expected
and mask cursor holds its retire pointer. A starved stimulus cursor then took
the port in the cycles in which an expected or mask staging register needed
its next beat, which slowed retirement, the fill, and in turn the stimulus.
The expected and mask cursor now has the port first, which still leaves the
stimulus cursor the one read in four that it needs. In the four runs of
``+test=f_low`` at a round trip of 64:

.. code-block:: text

   MISMATCH [28950.419 ns] F-low round trip 64, fill 0 cycles late: payload rate 936.87 is below 937.5

With the change the next stimulus half closes at least 9 cycles ahead of
need in F-low and 8 in F-high at a round trip of 64, at every fill phase
tried.

Timeout at TIMEOUT - 1
----------------------

A lane counted a word as owed from ``bcast_valid``, a cycle before it is on
``site_tx_data``, and its answer from the input register, a cycle after it
is on ``site_rx_data``. It now counts from the ``site_tx_valid`` output
register, so both ends describe port cycles. ``+test=lane_errors`` runs
round trips of TIMEOUT - 1 at TIMEOUT 20, 63 and 200, which must not time
out, and a round trip of 42 at TIMEOUT 40, which must:

.. code-block:: text

   MISMATCH [30060.419 ns] round trip 62 with TIMEOUT 63: LANE_STATUS (0x07) reads 000f801f, expected 00000000 under mask ffffffff

Ring response data at a core reset
----------------------------------

The ring node loaded the read data whenever the acknowledge was seen in the
access state, also in the cycle in which a core reset ended the access with
status 1. It now loads it only when the acknowledge ends the access with
status 0. ``+test=ring`` sweeps a core reset over 105 to 150 ns after the
first byte of a LOOPS read:

.. code-block:: text

   MISMATCH [36120.419 ns] status 1 response carries 00000001, the request's data was e0c396e1 (core reset 123.0 ns after the first byte)

Forwarded clock
---------------

The tree builder took the input of the ``core_clk_out`` driver for one more
sink and hung it on a leaf net of lane 0, so the forwarded clock left after
the mean arrival at the registers, which every site port budget counts from,
and no chip tree behind it could reach that mean. After the tree is built
the driver is now moved onto the mux output net, ahead of the tree. The
clock check's new row requires a lead of at least half the mean arrival
(specification, Timing budgets). ``make clock-check``, SS, F-high:

.. list-table::
   :header-rows: 1

   * - Layout
     - Mean arrival at the ``core_clk`` pins
     - ``core_clk_out`` driver, mean
     - Lead
   * - Release 1.3
     - 347.9 ps
     - 364.1 ps
     - -16.2 ps (MISS)
   * - Release 1.4
     - 344.4 ps
     - 88.3 ps
     - 256.1 ps

``make clock-check-case`` moves the driver back onto a leaf net, where the
row must miss.

Clock figures of the new layout
-------------------------------

The block was laid out once more from the mended RTL, with the flow and
settings of release 1.3 and the forwarded clock change. Timing, routing and
every other sign-off check pass, but the tree builder's tree came out later
and wider than release 1.3's (``make clock-check``, F-high):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Target
   * - Insertion at SS, derated
     - 387.2 ps
     - 404.9 ps
     - 380 ps
   * - Insertion at SS, without derate
     - 368.8 ps
     - 385.7 ps
     - none
   * - Skew at SS
     - 23.9 ps
     - 46.0 ps
     - 60 ps
   * - Narrowest low pulse, SS / TT / FF
     - 348.4 / 346.0 / 345.2 ps
     - 349.0 / 345.5 / 344.1 ps
     - 350 ps

The latest pin is the clock pin of ``u_engine.u_resp_buffers.u_mask0``,
behind the macro clock gate that the gate stage adds after routing, and
the registers behind the response control's own clock gate follow at
396.4 ps. Of the 30,099 clock pins, 7,566 arrive after 380 ps, spread over
the lanes, the dispatcher, the tables and the Benes network, so the whole
tree is later, not one branch. The tree builder's result moves with every
new placement, as the closure runs showed (363.6 to 399.2 ps); this one
lies past that range. The tree was not worked on for this release, whose
changes are the seven mends, so both clock items stay open with these
figures (``signoff/pending``).

Not checked
-----------

The release 1.3 RTL was run only in the four-state simulator for this
table. The reset check of the fill driver and the new monitor watch the pin
in zero-delay simulation, so a change within a few picoseconds of an edge in
the routed netlist is not seen by them.

The fill side's ready register takes the asynchronously asserted fill copy
of the core reset straight into its input, so at the first ``fill_clk``
edge after a core reset it can go metastable, with a whole fill period to
settle before the pin and the in-set flag use it. No synchronizer stage was
added. The read port order of the rate mend leaves one cycle less prefetch
margin at short round trips (12 cycles in place of 13 in F-low), and the
mask staging register still misses one write a set after each half release.
