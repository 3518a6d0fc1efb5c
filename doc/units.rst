Pectolite-SDE units and their connections
=========================================

The top level ``pectolite_sde`` holds the clock and reset infrastructure and
five kinds of unit. Every signal below is in the core clock domain unless
its row says otherwise, and every pulse is one core cycle long. The port
behaviour is in the interface description, and this page only fixes how the
units share the work.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Contents
   * - ``u_clock_mux``
     - ``sde_clock_mux``
     - Three-leg glitch-free core clock mux with held select and test muxes
   * - ``u_fill_clock_mux``, ``u_ring_clock_mux``
     - ``sde_test_clock_mux``
     - ``scan_clk`` in scan mode, else the functional clock
   * - ``u_core_clock_out``
     - ``sde_clock_out``
     - Driver of ``core_clk_out``
   * - ``u_*_reset_sync``
     - ``sde_reset_sync``
     - Asynchronous assertion, release after two edges
   * - ``u_ingress``
     - ``sde_ingress``
     - Fill register slice, in-set flag, asynchronous FIFO on four
       ``fakeregfile_64x64``, tag store, flush handshake, dispatcher with two
       cursors and three staging registers
   * - ``u_engine``
     - ``sde_engine``
     - Six ``fakeram_256x64`` pattern buffers and their half states, four
       ``fakeram7_64x256`` schedule tables, sequencer, pack path, response
       control
   * - ``u_align``
     - ``sde_align_ctrl``
     - Release decision and the late and overflow rules
   * - ``g_lane[s].u_lane``
     - ``sde_lane``
     - Output registers, alignment FIFO, input checks, deframer, inverse
       network, compare, ``fakeram_256x128`` fail log
   * - ``u_config``
     - ``sde_config``
     - Ring node, four-phase handshake, registers

Ingress to engine
-----------------

Each buffer type has two halves, used in turn: the fill writes half 0, then
half 1, then half 0 again, and the readers follow in the same order. After
a core reset both sides start at half 0, and every half is free.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``stim_wr_free``
     - engine
     - The stimulus half that the fill writes next is free
   * - ``stim_wr_en``, ``stim_wr_addr``, ``stim_wr_data``
     - ingress
     - Write one stimulus word into that half; only while ``stim_wr_free``.
       Always taken
   * - ``stim_set_done``
     - ingress
     - The stimulus cursor has passed the set's ``fill_tlast``, after its
       last stimulus write. The half is complete, and the engine moves the
       fill to the other half. The engine reads the set's stimulus words
       from the sum of the advances, not from the number of writes
   * - ``resp_wr_free``
     - engine
     - The expected and mask halves that the fill writes next are free
   * - ``exp_wr_en``, ``exp_wr_addr``, ``exp_wr_data``
     - ingress
     - Write one expected word; held until ``exp_wr_ready``
   * - ``exp_wr_ready``
     - engine
     - The write is taken in this cycle; 0 only when the response side reads
       the same macro in this cycle
   * - ``mask_wr_*``
     - both
     - As for the expected words
   * - ``resp_set_done``
     - ingress
     - The expected and mask cursor has passed the set's ``fill_tlast``,
       after its last writes
   * - ``resp_set_abort``
     - ingress
     - After a fill reset, the set being written was not closed by
       ``fill_tlast`` and is dropped: the engine forgets the expected and
       mask words written into the current fill half, which is written again
       from address 0. A cut stimulus set needs no such signal, because the
       engine reads only closed stimulus halves
   * - ``sched_wr_en``, ``sched_wr_table``, ``sched_wr_half``,
       ``sched_wr_slot``, ``sched_wr_data``
     - ingress
     - Write a schedule beat (all 256 bits) into table 0 (stimulus) or 1
       (response), macro ``half``, address ``slot``; only while
       ``engine_idle``
   * - ``engine_idle``
     - config
     - ``STATUS.IDLE``
   * - ``sched_drop``
     - ingress
     - A schedule beat was dropped because the engine was not idle

Engine to lanes
---------------

``bcast_valid``, ``bcast_last`` and ``bcast_data`` are the broadcast
register (stage 9 of the stimulus pipeline). Each lane registers them into
its ``site_tx_*`` ports (stage 10), and counts a word owed for each one as it
leaves that register.

The alignment controller asserts ``release_word`` in a cycle ``D`` when
``resp_next_ready`` is 1, ``resp_pending`` is 1, and every enabled lane
reports ``has_word``. With no lane enabled, ``has_word`` is not needed. In
cycle ``D`` the engine reads the response schedule, expected and mask words
for the next response word, and in cycle ``D+2`` it presents them on
``resp_*`` with ``resp_valid`` = 1, registered once centrally. Each lane
registers them once more at its entry and pops its alignment FIFO in cycle
``D+3``, so the word and its schedule meet in that cycle.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``resp_pending``
     - engine
     - At least one broadcast word has not been released
   * - ``resp_next_ready``
     - engine
     - The next word to release is a trailer, or its expected and mask
       words are written
   * - ``release_word``
     - align
     - Release the next word in every enabled lane
   * - ``resp_valid``
     - engine
     - ``D+2``: the fields below belong to a released word
   * - ``resp_trailer``
     - engine
     - The released word is at a trailer position
   * - ``resp_word_index``
     - engine
     - Position in the packet, 0 to 14 for payload words; on a trailer, the
       packet's payload count (15, or fewer for the short final packet)
   * - ``resp_slot``, ``resp_settings``, ``resp_valid_mask``
     - engine
     - The response slot of the word, its 352 settings (stage ``k`` in bits
       ``32*k+31:32*k``) and its valid mask; defined but of no meaning on a
       trailer
   * - ``resp_expected``, ``resp_mask``
     - engine
     - Expected and mask words (0 for a trailer)

Lanes and the alignment controller
----------------------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - Meaning
   * - ``enabled``
     - lane
     - The lane takes part in this run: set from ``LANE_ENABLE`` at
       ``run_start``, cleared when it is disabled
   * - ``has_word``
     - lane
     - The FIFO holds a word not yet claimed by a release in flight
   * - ``arriving``
     - lane
     - A word arrives in this cycle
   * - ``arrival_high``, ``arrival_full``
     - lane
     - A word arrives in this cycle while the lane holds at least 29, or 30,
       words not claimed by a release (registered one cycle ahead from
       ``site_rx_valid``)
   * - ``owed``
     - lane
     - The lane is owed at least one word
   * - ``busy``
     - lane
     - Enabled, and owed words, holds words, or has a released word in its
       pipeline
   * - ``disable_late``, ``disable_overflow``
     - align
     - Disable this lane with the late or overflow cause
   * - ``cause``
     - lane
     - Sticky causes since the run start: stray, sequence, timeout, late,
       overflow (bits 0 to 4)
   * - ``exp_wait``
     - align
     - A lane is full while the release waits for expected or mask words

Configuration
-------------

``run_start`` and ``run_abort`` are pulses from a write to ``CONTROL``.
``slot_first``, ``slot_last``, ``loops``, ``set_count``, ``lane_enable`` and
``timeout`` are the register values, which the units take at
``run_start``. ``running`` is 1 from ``run_start`` until the sequencer has
issued its last slot and the framer has sent the last trailer.
``engine_idle`` is 1 when ``running`` and ``resp_pending`` are 0 and no lane
is ``busy``. ``packets`` counts trailers broadcast in this run.

A fail log read is a pulse on ``log_rd_req[s]`` with ``log_rd_entry``; the
lane answers with ``log_rd_valid[s]`` and the 128-bit entry on
``log_rd_data``, two cycles later, or later while the lane keeps writing.
