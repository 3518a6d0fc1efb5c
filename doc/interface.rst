Pectolite-SDE interface
=======================

This page gives everything that you can see at the ports and registers of
``pectolite_sde``. It is written so that you can verify the engine from it
alone. Where two requests can meet on one address or resource, the outcome is
stated, or it is stated that the order is free.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
     - Meaning
   * - ``SITES``
     - 5
     - Site lanes, 2 to 5

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``pll_a_clk``
     - in
     - 1
     -
     - 1.41 GHz channel PLL output
   * - ``pll_b_clk``
     - in
     - 1
     -
     - 940 MHz channel PLL output
   * - ``fill_clk``
     - in
     - 1
     -
     - 1.2 GHz fill stream clock
   * - ``ring_clk``
     - in
     - 1
     -
     - 100 MHz configuration ring clock
   * - ``scan_clk``
     - in
     - 1
     -
     - 100 MHz scan clock
   * - ``core_clk_out``
     - out
     - 1
     -
     - Forwarded core clock for the serializers
   * - ``core_clk_sel``
     - in
     - 1
     - async
     - 0 selects ``pll_a``, 1 selects ``pll_b``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``fill_rst_n``
     - in
     - 1
     - async
     - Fill reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``fill_tdata``
     - in
     - 256
     - fill_clk
     - Fill beat
   * - ``fill_tuser``
     - in
     - 2
     - fill_clk
     - Beat type (table below)
   * - ``fill_tlast``
     - in
     - 1
     - fill_clk
     - Last beat of a pattern set
   * - ``fill_tvalid``
     - in
     - 1
     - fill_clk
     - Beat valid
   * - ``fill_tready``
     - out
     - 1
     - fill_clk
     - Beat accepted when valid and ready are both 1
   * - ``site_tx_data``
     - out
     - 64 x SITES
     - core_clk
     - Stimulus word, lane ``s`` in bits ``64*s+63:64*s``
   * - ``site_tx_valid``
     - out
     - SITES
     - core_clk
     - Stimulus word valid
   * - ``site_tx_last``
     - out
     - SITES
     - core_clk
     - Marks the trailer word of a packet
   * - ``site_rx_data``
     - in
     - 64 x SITES
     - core_clk
     - Response word
   * - ``site_rx_valid``
     - in
     - SITES
     - core_clk
     - Response word valid
   * - ``site_rx_last``
     - in
     - SITES
     - core_clk
     - Marks the trailer word of a response packet
   * - ``site_fail``
     - out
     - SITES
     - core_clk
     - One-cycle pulse for each failing response word or bad trailer
   * - ``ring_in_data``
     - in
     - 8
     - ring_clk
     - Ring byte from the upstream node
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - Ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ring_clk
     - Ring byte to the downstream node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - Ring byte valid
   * - ``scan_mode``
     - in
     - 1
     - static
     - Test mode: every flop is clocked by ``scan_clk``
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - Shift enable
   * - ``scan_in``
     - in
     - 16
     - scan_clk
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan_clk
     - Chain outputs, driven by the stitched chains in the layout and 0 in
       the RTL

All ``site_*`` ports are timed against ``core_clk_out``. Data ports change
only on rising edges of their own clock. The one exception is the fall of
``fill_tready`` in a fill reset (Clocks and resets).

Clocks and resets
-----------------

``core_clk`` is ``pll_a_clk`` while ``core_clk_sel`` is 0 and ``pll_b_clk``
while it is 1. After a change of ``core_clk_sel`` the old clock stops low
within five of its own cycles, and the new one starts after it with a first
high pulse of full width. No high or low pulse of ``core_clk`` is shorter than
a phase of ``pll_a``, less the clock tree's distortion (Pectolite-SDE
integration notes, section Clocks). The mux holds the selected value
in a register and takes a new value of ``core_clk_sel`` only once the clock
that it last chose is running. A select pulse shorter than a switch (about
eight cycles of the slower clock) can therefore be ignored, or acted on after
the current switch ends. Words in flight are neither lost nor repeated across
a switch, because the whole core stops and starts with its clock. Outside
scan mode a core reset stops ``core_clk`` and ``core_clk_out`` low at once,
and a high pulse in progress keeps its full width. After ``core_rst_n``
rises, both start again with a first high pulse of full width, within about
four ``pll_a`` cycles in F-high and about five ``pll_b`` cycles in F-low.

In scan mode (``scan_mode`` = 1) both PLL legs are off and ``core_clk``,
the fill domain and the ring domain are all clocked by ``scan_clk``.

Each reset is asynchronous at the pin. Inside, each domain that a reset
touches has its own reset synchronizer, which asserts at once and releases
after two edges of that domain's clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Also clears, through a synchronizer in the far domain
     - Minimum length
   * - ``core_rst_n``
     - The core domain: sequencer, dispatcher, pack path, lanes, registers,
       clock mux enables
     - The fill side of the FIFO (pointers through the flush), the ring side
       of the register handshake
     - 40 ns
   * - ``fill_rst_n``
     - The fill domain: register slice, write pointer, in-set flag
     - The read side of the FIFO (through the flush)
     - 5 ns
   * - ``ring_rst_n``
     - The ring node
     - The core side of the register handshake
     - 40 ns

The minimum lengths are four cycles of the slowest clock that the reset
must reach: ``ring_clk`` (10 ns) for the core and ring resets, and
``core_clk`` in F-low (1.064 ns) for the fill reset. Each reset may be
asserted at any time, alone or with the others.

While a reset is asserted, and until the logic behind a port has left it, no
port accepts a transfer: ``fill_tready`` is 0 from the point given below, ring
frames are answered as described below, and ``site_tx_valid`` and
``site_fail`` are 0. ``site_rx_*`` is ignored during a core reset.

The fill reset resets the fill stream itself, so ``fill_tready`` falls at once
when ``fill_rst_n`` falls. No beat is taken at a rising edge of ``fill_clk`` at
which ``fill_rst_n`` is low, whatever the controller samples there, and you
must hold the controller's side of the stream in reset with it. The core reset
reaches ``fill_tready`` only at a rising edge of ``fill_clk``, the first or
second after ``core_rst_n`` falls. A beat can still be taken at that edge, and
it counts like any other beat.

After a core reset alone
  The core is cleared: no run is active, every buffer half is empty, the
  configuration registers return to their reset values. The schedule tables
  keep their contents, so they need not be loaded again. The fill side keeps
  its in-set flag, which counts every beat taken up to and including the edge
  at which ``fill_tready`` falls. Those beats are lost, because the FIFO is
  emptied by the flush handshake before ``fill_tready`` rises again. If a set
  was only partly taken at that edge, every later beat up to and including
  the next ``fill_tlast`` is accepted and dropped, so that the rest of the
  interrupted set is never taken as a new one. A schedule beat among them is
  dropped as well, without setting ``ERROR.SCHED_DROP``. If the last beat of
  a set was taken at that edge, no beat is dropped and the next set is taken
  whole.

After a fill reset alone
  The fill side is cleared, including the in-set flag, so the first beat
  taken after the reset starts a new set. The core empties the
  FIFO through the flush handshake, so every beat still in the FIFO is
  dropped, closed sets included, and the core drops a set whose writes into
  the buffers were not closed by ``fill_tlast``. A run in progress waits for stimulus, as it would for a
  slow fill. Note that the two dispatcher cursors can be in different sets
  when the reset comes. If a set's stimulus was already complete but its
  expected or mask words were not, the stimulus half is kept and the
  expected and mask words of that set are dropped, so the two sides are out
  of step. The run then sends the kept stimulus and stops at most 16 payload
  words past the last expected and mask words written for that set before
  the reset, with ``STATUS`` reading ``RUNNING`` and ``DRAINING``, and stays
  there. If the stimulus had already run ahead of those words, the lanes
  keep receiving responses that the release can never take, so every
  enabled lane fills and is disabled with the overflow cause, and
  ``ERROR.EXP_WAIT`` is set (Responses). Follow such a fill reset with a
  core reset. Sets sent before that core reset are lost.

After a ring reset alone
  The ring node is cleared. The node leaves reset at the second rising
  edge of ``ring_clk`` after ``ring_rst_n`` rises. A frame whose first byte
  is sampled at that edge or later is taken. A frame whose first byte is
  sampled earlier, including at the first edge after the rise, is dropped
  whole, even if the reset ends within the frame, and so is every frame that
  follows it with no idle cycle. No byte of these frames is ever taken as a
  header. The controller must therefore wait one full
  ``ring_clk`` cycle after raising ``ring_rst_n``. A register access that was in progress in the core
  completes or is dropped, and its response is never sent.

Fill stream
-----------

The fill stream is AXI4-Stream. A beat is taken on a rising edge of
``fill_clk`` when ``fill_tvalid`` and ``fill_tready`` are both 1.
``fill_tready`` may fall when the FIFO is full, and falls in a reset (Clocks
and resets).

.. list-table::
   :header-rows: 1

   * - ``fill_tuser``
     - Beat type
     - Contents
   * - 0
     - stimulus
     - Four stimulus words, word 0 in bits 63:0
   * - 1
     - expected
     - Four expected words, word 0 in bits 63:0
   * - 2
     - mask
     - Four compare mask words, word 0 in bits 63:0
   * - 3
     - schedule
     - One half of a schedule slot (see below)

A pattern set is all the stimulus, expected and mask beats up to and
including the beat with ``fill_tlast`` = 1. The beats of the three types may
come in any order and interleave freely. Within one type, beats are taken in
stream order, and word ``4*n+i`` of a type is word ``i`` of its ``n``-th beat
in the set. A set holds at most 64 beats of each type (256 words). A set
carries ``W`` stimulus words (Sequencer and stimulus). Any further words of
its last stimulus beat are padding, and are written but never sent, and
likewise a set's expected and mask words beyond its ``N`` slots. A set's
stimulus words are read only once the set is closed. A slot with advance 0
reads none, so its payload word can leave before its set is closed, and its
response waits for the set's expected and mask words.

Schedule beats are not part of a set and are not counted by ``fill_tlast``.
They pass the dispatcher in stream order with the stimulus beats, so send
them ahead of the stimulus of the next run.
A schedule beat is written to its table only while the engine is idle
(``STATUS.IDLE`` = 1). One that the dispatcher reaches while the engine is
not idle is dropped and sets ``ERROR.SCHED_DROP``.

Schedule slots
--------------

Each table has 64 slots. A slot is written by two schedule beats, one for
each half. Bits 255:248 of a schedule beat say where it goes:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 255
     - Table: 0 stimulus, 1 response
   * - 254
     - Half: 0 or 1
   * - 253:248
     - Slot index
   * - 247:0
     - Half contents (below)

.. list-table::
   :header-rows: 1

   * - Half
     - Bits
     - Field
   * - 0
     - 6:0
     - Advance, 0 to 64 stimulus bits
   * - 0
     - 198:7
     - Benes stages 0 to 5, 32 settings each, stage ``k`` in bits
       ``7+32*k+31:7+32*k``
   * - 1
     - 159:0
     - Benes stages 6 to 10, stage ``k`` in bits
       ``32*(k-6)+31:32*(k-6)``
   * - 1
     - 223:160
     - Valid mask

Unused bits are written as given and have no effect. An advance above 64 is
taken as 64.

Benes network
-------------

The network has 11 stages of 32 two-input switches on 64 positions. Stage
``k`` pairs position ``i`` with position ``i + 2**d`` for every ``i`` whose
bit ``d`` is 0, where ``d`` is 5, 4, 3, 2, 1, 0, 1, 2, 3, 4, 5 for stages 0
to 10. The pairs of a stage are numbered ``j`` = 0 to 31 in increasing order
of ``i``. A setting of 1 swaps the two positions of its pair, and 0 passes
them straight.

The stimulus network applies stages 0 to 10 in that order. The inverse
network in each lane applies stages 10 to 0 in that order, with the
settings of the response schedule. With the same settings in both tables,
the inverse network undoes the stimulus network.

Sequencer and stimulus
----------------------

A run is started by writing 1 to ``CONTROL.START`` while the engine is idle.
It steps through ``SET_COUNT`` pattern sets. Within each set it steps
``LOOPS`` times through the slots from ``SLOT_RANGE.FIRST`` to
``SLOT_RANGE.LAST``, so a set has ``N = LOOPS * (LAST - FIRST + 1)`` slots.
``N`` must be at most 256, and each set must hold ``N`` expected words,
``N`` mask words, and ``W`` stimulus words, where ``W`` is the set's sum of
advances divided by 64, rounded down. The engine does not check these counts.

Each set's stimulus is its own bit stream. Bit ``b`` of a set's stream is
bit ``b mod 64`` of the set's stimulus word ``b / 64`` while ``b`` is below
``64*W``, and bits from ``64*W`` on read as 0. The first slot of every set
takes its bits from position 0 of its own set's stream. A slot with
advance ``a`` at stream position ``p`` takes bits ``p`` to ``p+a-1`` as bits
0 to ``a-1`` of a 64-bit word whose other bits are 0, and the stream position
becomes ``p+a``. The word passes the stimulus network with the slot's
settings and is ANDed with the slot's valid mask. The result is one payload
word.

A set whose sum of advances is a multiple of 64 therefore uses exactly its
``W`` words. In a set with a remainder, the last slots take the bits past
``64*W`` as 0. No set reads another set's words, so the slots of a set wait
only for that set's stimulus.

Payload words go out in slot order, 15 to a packet, followed by a trailer
word. The last packet of a run may hold fewer than 15 payload words, and its
trailer follows its last payload word directly.

.. list-table::
   :header-rows: 1

   * - Trailer bits
     - Field
   * - 31:0
     - Packet sequence number, 0 for the first packet of a run
   * - 63:32
     - CRC-32 of the packet's payload words

The CRC starts at ``0xFFFFFFFF`` and takes each payload word from bit 63 down
to bit 0, with the polynomial ``0x04C11DB7``, no reflection and no final
inversion: for each bit ``x``, ``f = crc[31] ^ x`` and
``crc = (crc << 1) ^ (f ? 0x04C11DB7 : 0)``.

Every site gets the same word in the same cycle, with ``site_tx_valid`` = 1,
and ``site_tx_last`` = 1 on trailers. ``site_tx_valid`` is 0 while the engine
waits for stimulus or is idle. At full density (every advance 64) and with
the fill keeping up, one word goes out every cycle, 15 of every 16 being
payload.

Latency: the payload word of a slot reaches ``site_tx_data`` at most 12
cycles after the slot starts in the sequencer.

The stimulus never runs more than 16 payload words ahead of the expected and
mask words written by the fill: a slot waits until the expected and mask
words of the payload word 16 places before it are written. With any order of
beat types the responses therefore wait in the alignment FIFOs for at most
about 16 words. With the three types interleaved evenly, the expected and mask
words are written well ahead and this rule never holds a slot back.

Responses
---------

Each device returns one response packet for each stimulus packet, with the
same number of payload words, its own CRC-32 in the trailer (same rule) and
the same sequence number. The ``k``-th response payload word of a run
belongs to the ``k``-th stimulus payload word: it is passed through the
inverse network with that slot's response settings, and compared with the
expected word of the same index in its set:

``fail_bits = (inverse(response) ^ expected) & mask & valid``

where ``valid`` is the response slot's valid mask. A word with any bit of
``fail_bits`` set is a failing word.

Each lane has a 32-word alignment FIFO. Words enter at ``site_rx_valid``,
and every enabled lane releases one word in the same cycle, once each holds
one, so the lanes are compared in step. A word is released only when the
expected and mask words that it needs have been written by the fill. If a
lane's FIFO fills while the release waits for them, ``ERROR.EXP_WAIT`` is
set.

Before the first run after a core reset, and in a lane not enabled at the
run start, ``site_rx`` words are ignored and flag nothing. After a run ends,
a lane that took part in it still flags a stray word until the next run
starts. A lane is owed one word for each
stimulus word (payload or trailer) sent since the run started, less the words
it has received. A word is owed from the cycle in which it is on
``site_tx_data`` to the cycle in which its answer is on ``site_rx_data``,
both included. A lane is disabled,
and its cause flag set in ``LANE_STATUS``, in these cases:

.. list-table::
   :header-rows: 1

   * - Cause
     - Condition
   * - stray
     - A word arrives while the lane is owed nothing
   * - sequence
     - A word arrives with ``site_rx_last`` = 1 whose sequence number (bits
       31:0) differs from the lane's own count of such words received in
       this run
   * - timeout
     - The lane is owed words and has received none for ``TIMEOUT`` cycles
   * - late
     - The lane holds no word and is owed words, and a word arrives at another
       enabled lane that then leads it by 30 words

A word that meets several causes sets the flag of each.

A lane leads another by the number of words that it has received in this run
beyond those that the other has received, arrivals in the same cycle
included. A lane may therefore trail another enabled lane by up to 29 words.
At 30 it is disabled as late in the cycle of that arrival, and the release
goes on in the same cycle. Words that wait for expected and mask words
do not add to the skew, because the stimulus is at most 16 payload words
ahead of them, so a leading lane holds at most the larger of the two. A
device returns at most one word per cycle, and one that sends a word it is
not owed is disabled as stray, so with the rules above no lane can fill
while the release waits, unless a fill reset drops expected and mask words
that were already written (Clocks and resets). The overflow cause and
``ERROR.EXP_WAIT`` (set when a lane fills while the release waits for
expected and mask words) flag that case and any fault that the other rules
miss, and a full lane never overwrites a stored word. Neither is expected in
operation without a fill reset.

Full throughput holds for round trips of up to 64 core cycles. Longer round
trips work at a lower rate, because the expected and mask halves are freed
later, and are bounded only by ``TIMEOUT``. A lane holds at most 30 words
not yet claimed by a release, a lead of 29 words and the word that the next
release claims. If a lane holds 30 such words and a word arrives there in a
cycle with no release, the lane is disabled with the overflow cause. The two
other FIFO entries hold the words claimed by releases in flight, and the
arriving word takes the entry that is read in the same cycle, so no word is
lost. ``TIMEOUT`` must exceed the longest round trip, and 0 stands for 65,536 cycles. A pause common to every lane
never disables a lane, because a lane that is owed nothing does not time
out. A disabled lane takes no part in release and logs nothing more in this
run. Once every lane is disabled, owed words are stepped through without
compare, one a cycle as their expected and mask words are written, so the
run ends.

The deframer of each lane checks each released trailer: a CRC mismatch and
a sequence mismatch are logged, and so is a trailer flag
(``site_rx_last``) on a word that is not at a trailer position, or its
absence where one is due. A failing word or a bad trailer pulses
``site_fail`` for one cycle. Latency: at most 12 cycles from release to
``site_fail``.

Fail log
--------

Each lane logs one 128-bit entry for each failing word or bad trailer, at
entry addresses 0 to 255 in order. At 256 entries logging stops, and
``FAIL_COUNT`` goes on counting. Both are cleared when a run starts.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - Failing bits (0 for a trailer entry)
   * - 95:64
     - Packet sequence number: the lane's count of words released at
       trailer positions before this word, whether flagged or not
   * - 99:96
     - Word index in the packet, 0 to 15
   * - 105:100
     - Slot index (of no meaning in a trailer entry)
   * - 107:106
     - Error type: 0 compare, 1 CRC, 2 sequence, 3 framing
   * - 127:108
     - 0

A lane write to the fail log goes ahead of a ring read. The read is served
in the first cycle in which the lane does not write, and then sees every
entry written before it. A run start clears only the entry count and
``FAIL_COUNT``, so entries at and above the count hold older data. No reset
clears the fail logs, and an entry that was never written reads as undefined
data.

A word with several errors gets one entry, with the first type that applies
in this order: framing, sequence, CRC, compare. A framing entry at a payload
position carries the failing bits of the compare.

Configuration ring
------------------

The ring carries frames of 8 bytes, one byte per ``ring_clk`` cycle, with
``ring_in_valid`` high for all 8. Bytes pass through the node with one cycle
of delay. The node takes each run of consecutive valid bytes that follows an
idle cycle as a new frame, and in a longer run the byte after the eighth
starts the next frame, so frames may follow each other with no idle cycle. A run shorter than 8 bytes is a broken frame: the
node makes no register access and sends no response for it, and whatever part
of it the node passes on is broken as well, so the next node drops it too. A
frame with a gap therefore leaves only broken frames on ``ring_out``.

.. list-table::
   :header-rows: 1

   * - Byte
     - Request
     - Response
   * - 0
     - Bit 7 = 0; bits 6:0 hop count
     - Bit 7 = 1; bits 6:0 as in the request
   * - 1
     - Command: 1 write, 2 read
     - Status: 0 done, 1 core in reset, 2 bad command
   * - 2
     - Register address
     - As in the request
   * - 3
     - 0
     - 0
   * - 4 to 7
     - Write data, bits 7:0 first
     - Read data (for a write, the request's data bytes), bits 7:0 first

A request with hop count 0 is taken by this node, and every other request is
passed on with its hop count one lower. Responses are passed on unchanged.
The node answers every request that it takes with a response frame in its
place, sent as soon as the register access is done. The controller sends its
next frame only once the response to its request has come back. A frame whose
first byte arrives after the last byte of a request that the node takes, and
before the cycle in which the last byte of the node's response is on
``ring_out_data``, is dropped and sets ``ERROR.RING_OVERRUN``.

While the core is in reset, a request is answered at once with status 1 and
has no effect. A core reset during an access also answers it with status 1.
Responses with status 1 or 2 carry the request's data bytes. A bad command
gets status 2 even during a core reset. A core reset clears
``ERROR.RING_OVERRUN``. An address with no register reads as 0, and a write to it is
ignored. A write and the core's own update of the same register bits in the
same cycle: the write wins.

Registers
---------

Registers are 32 bits wide. Reserved bits read as 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - ``0x5DE00000 + SITES``
     -
   * - 0x01
     - ``CONTROL``
     - W
     - 0
     - 0 ``START`` (write 1 to start a run), 1 ``ABORT`` (write 1 to end
       the run after the current slot, closing the packet with its trailer;
       the unread words of the current sets stay in the buffers, so apply a
       core reset before the next run, and ``STATUS`` can show ``DRAINING``
       until that reset if payload words of a set that never came had gone
       out, as described in Fill stream). Written while idle, ``ABORT`` has
       no effect, alone or together with ``START``, so no slot is sent and
       nothing is cleared. Reads as 0.
   * - 0x02
     - ``STATUS``
     - RO
     - 1
     - 0 ``IDLE`` (1 exactly when ``RUNNING`` and ``DRAINING`` are both
       0), 1 ``RUNNING`` (slots or the last trailer still to
       send), 2 ``DRAINING`` (responses still owed or in a lane; can be 1
       together with ``RUNNING``)
   * - 0x03
     - ``SLOT_RANGE``
     - RW
     - ``0x3F00``
     - 5:0 ``FIRST``, 13:8 ``LAST``
   * - 0x04
     - ``LOOPS``
     - RW
     - 1
     - 8:0 passes per set, 1 to 256
   * - 0x05
     - ``SET_COUNT``
     - RW
     - 1
     - 15:0 sets per run, 1 or more
   * - 0x06
     - ``LANE_ENABLE``
     - RW
     - all ones
     - One bit per lane
   * - 0x07
     - ``LANE_STATUS``
     - RO
     - 0
     - One bit per lane and cause, all 0 for a lane not enabled at the run
       start: lane ``s`` at bit ``s`` (enabled at the run start and disabled
       since), ``5+s`` (stray), ``10+s``
       (sequence), ``15+s`` (timeout), ``20+s`` (late), ``25+s``
       (overflow); cleared when a run starts
   * - 0x08
     - ``TIMEOUT``
     - RW
     - 256
     - 15:0 cycles
   * - 0x09
     - ``ERROR``
     - W1C
     - 0
     - 0 ``SCHED_DROP``, 1 ``EXP_WAIT``, 2 ``RING_OVERRUN``
   * - 0x0A
     - ``PACKETS``
     - RO
     - 0
     - Stimulus packets sent in this run
   * - 0x0B
     - ``LOG_SELECT``
     - RW
     - 0
     - 2:0 lane, 15:8 entry, 17:16 32-bit word of the entry
   * - 0x0C
     - ``LOG_DATA``
     - RO
     - undefined
     - The selected word of the selected fail log entry
   * - 0x10 + s
     - ``FAIL_COUNT`` of lane ``s``
     - RO
     - 0
     - Failing words and bad trailers in this run

The engine is idle while ``STATUS.IDLE`` is 1, so software that polls for it
may load new schedules at once. Writes to ``SLOT_RANGE``, ``LOOPS``,
``SET_COUNT``, ``LANE_ENABLE`` and ``TIMEOUT`` while the engine is not idle
take effect at the next run. ``CONTROL.START`` while not idle is ignored.
