Mutants, coverage and the response guards
=========================================

The function checks of sign-off (the testbench, mutants and coverage) were run
on the RTL in which the clock mux joins its legs with a NOR3x2 and a
CKINVDCx8, once before and once after the testbench change described here.
Both runs used this command from the repository root, each with its own
output folder:

.. code-block:: text

   signoff run signoff/pectolite_sde.toml --only bench,mutants,coverage --out OUT -j 3

Every run in ``design.json`` passes on this RTL, both times.
``+test=mode_switch`` makes 400 select changes, 110 of them short pulses, and
measures ``core_clk_out`` pulses of at least 354.0 ps high and 354.0 ps low.
The twelve runs also pass in the four-state simulator with seed 1. It needs
a default time scale of 1 ns/1 ps, because the testbench package sets none.
Without it the check that ``fill_tready`` is 0 just after ``fill_rst_n``
falls fails ten times in ``+test=reset_fill_ring``, with the testbench
before this change too. The testbench already has the twelve runs that
sign-off allows, so the new cases are added to existing runs.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Testbench runs passing
     - 12 of 12
     - 12 of 12
   * - Mutants caught, all modules (bar 26 of 30)
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control logic (bar 14 of 20)
     - 18 of 20, one more proved equivalent
     - 18 of 20, one more proved equivalent
   * - Line coverage
     - 99.62% (1061 of 1065)
     - 99.81% (1063 of 1065)
   * - Branch coverage
     - 99.53% (422 of 424)
     - 99.76% (423 of 424)
   * - Payload per 1000 cycles (``+test=workload``)
     - 937.5
     - 937.5

The mutants are drawn from the RTL alone, so the same mutants were drawn in
both runs.

Release 1.4
-----------

The mended RTL of release 1.4 changes the text of the lane, window,
dispatcher, fill write and ring node statements, so the sign-off command
draws a partly new set of mutants. On the release run of ``dffb6a7``
(``make signoff`` from a clean checkout) the testbench catches 28 of 30
mutants over all modules and 18 of 20 in control logic, with one more proved
equivalent, and covers 99.81% of lines (1076 of 1078) and 99.77% of
branches (425 of 426). The four survivors are the earlier ones under their
new numbers:

.. list-table::
   :header-rows: 1

   * - Mutant in release 1.4
     - Change
     - Earlier number
   * - 7
     - ``sde_lane.sv:132``, lane 1 clears ``owed`` only at a run start
     - 7
   * - 13
     - ``sde_ram_256x64.sv:31``, write pin of ``u_stim1`` held at 1
     - 14
   * - 90
     - ``sde_fail_log_ctrl.sv:73``, lane 2 copies the read entry in every
       cycle
     - 90
   * - 100
     - ``sde_fail_log_ctrl.sv:59``, lane 3 reads its log in every cycle
       without a write
     - 98

A run of the same draw on the testbench before the remainder-set cases of
``+test=schedule`` left a fifth survivor, 99, at ``sde_window.sv:94``
(``count == 3'(i + 2)`` held at 1), which writes the pushed word into every
window entry when a set's last slot drops two words in the cycle of a push.
Those cases now catch it, 149 times in ``+test=schedule``. The arguments
below for 7, 14, 90 and 98 hold for the mended RTL as well: under the
per-set stimulus rule the prefetch also reads the address after a set's
last word for a set with a remainder, but it replaces that read's data with
0, and the fill writes a half again before a later set reads it, so a
word lost by mutant 13 is still never sent. ``make retry-proof`` passes
on the release 1.4 RTL (prove and cover), so the branch that coverage
misses is still out of reach (Stimulus retry).

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 6
     - ``sde_ring_node.sv:62``, ``frame_end`` never set
     - Caught by ``+test=ring``
   * - 7
     - ``sde_lane.sv:124``, lane 1 clears ``owed`` only at a run start
     - Cannot change an output
   * - 14
     - ``sde_ram_256x64.sv:11`` (line 31 from release 1.2 on, the same
       statement), write pin of ``u_stim1`` held at 1
     - Changes no output for sets that hold the stimulus words they need
   * - 90
     - ``sde_fail_log_ctrl.sv:73``, lane 2 copies the read entry in every
       cycle
     - Cannot change an output
   * - 98
     - ``sde_fail_log_ctrl.sv:59``, lane 3 reads its log in every cycle
       without a write
     - Survives, within the timing that the interface leaves open

Mutant 6
~~~~~~~~

The ring node ends a frame after its eighth byte, so that a byte that
follows at once starts the next frame (Pectolite-SDE interface, section
Configuration ring). With ``frame_end`` held at 0 the ninth byte is taken as
byte 0 of the same frame. No run sent two frames without an idle cycle
between them. ``+test=ring`` now sends two requests for other nodes back to
back, which must both leave with their hop count one lower, and then two
writes to this node back to back. The second write must be dropped, with
``LOOPS`` unchanged and ``ERROR.RING_OVERRUN`` set. The mutant fails every
one of these checks:

.. code-block:: text

   MISMATCH [17770.419 ns] second of two passed requests 5566778800040202
   MISMATCH [18540.419 ns] response 0000004200040080 to the first of two frames back to back
   MISMATCH [18960.419 ns] ERROR.RING_OVERRUN after frames back to back (0x09) reads 00000000, expected 00000004 under mask ffffffff

Mutant 7
~~~~~~~~

In lane 1 the mutant clears ``owed`` and ``owed_count`` at a run start but
not at a core reset. Every use of the two is gated by the lane's ``enabled``
flag: the stray, timeout and late rules, the ``busy`` flag behind
``STATUS.DRAINING``, and the count of idle cycles, which a run start clears
as well. The core reset clears ``enabled``, and only a run start sets it
again, in the same edge that clears ``owed`` and ``owed_count`` in both
designs. A stale count is therefore never seen, and from the first run start
on the two designs hold the same state. Sign-off's own proof was still
undecided when its time ran out, which is why the mutant is listed as a
survivor.

Mutant 14
~~~~~~~~~

The mutant writes ``u_stim1`` at every read as well, with whatever the
dispatcher drives at the time. The macro returns the old word on a write, so
the read is unchanged and only the word just read is lost. The prefetch reads
each address of a half once per set, from 0 up to the set's stimulus word
count, and the fill writes the half again before the next set in it is read.
A lost word is seen only when a set holds fewer stimulus words than its
advances need, and the prefetch then reads the words that the set left
unwritten. Such a set breaks the rule in Pectolite-SDE interface, section
Sequencer and stimulus, so no test that follows the interface can catch this
mutant.

Mutant 90
~~~~~~~~~

The mutant copies ``LOG_SELECT.ENTRY`` into the lane's held read address in
every cycle, where the design copies it only with a read request. The held
address is used only while a read waits behind lane writes, so the two
differ only if ``LOG_SELECT`` changes while a read waits. The register block
takes no access while a log read is open, and only a ring reset clears that
wait in the core without clearing it in the lane. A ring reset lasts at least
40 ns, the node takes frames from one ``ring_clk`` cycle after it, and a
``LOG_SELECT`` write, its response and a new ``LOG_DATA`` read are three
frames of eight bytes, so at least 290 ns pass before the new read reaches
the lane. The lane would have to write its log in every cycle of
that time, over 270 core cycles even in F-low. It writes at most 256 entries
in a run, and a run start stops the writes for a cycle, so the waiting read
is always answered before ``LOG_SELECT`` can change.

Mutant 98
~~~~~~~~~

The mutant lets lane 3 read its log in every cycle in which it does not
write, and the register block takes the first read that is valid once it has
taken the ring access. A ``LOG_DATA`` read of lane 3 is then answered from
the log as it was in the cycle in which the core took the access, one cycle
earlier than in the design. The answer differs only when the selected entry
is written in exactly the next cycle, where the design returns the new entry
and the mutant the old one. The interface says that a lane write goes ahead
of a ring read that meets it, but it does not fix the cycle in which a ring
read reaches the lane, and no port shows that cycle. Both answers therefore
meet the interface, and a test that tells them apart would have to assume
the latency of the ring request synchronizer. The mutant stays a survivor.

Stimulus retry
--------------

The dispatcher's staging registers read a FIFO entry again when its read
data finds the register still holding words. The expected and mask stages
retry when the response buffers hold back a write (``exp_wr_ready``), and
the runs reach that. The stimulus stage cannot retry. Its ``ready`` input is
tied to 1, so it waits only while ``stim_wr_free`` is 0. That input falls
only in the cycle after ``stim_set_done``, which follows a close, and a close
needs the stage drained. The stage therefore loads the first beat of a set
while the half is not free and stays at word 0 until it is, and once it has
taken a word the half stays free until the set closes. A read issued at word
2 or 3 always finds the stage able to take it, and ``stim_replay`` never
rises, so the branch at ``sde_dispatch.sv:260`` (267 before release 1.4) is the one that coverage
still lists.

``tests/formal/dispatch_retry.sby`` proves this by k-induction on the
dispatcher and the stimulus buffers, with every other input free. Its cover
task reaches an expected-word retry and a loaded stimulus stage held by a
full half, which shows that the free inputs are not too narrow. You can run
it with ``make retry-proof`` (under a second). The sign-off configuration is
unchanged. If you want the branch out of the figures, list it under
``[[coverage.exclude]]`` with this reason.

``ERROR.EXP_WAIT``
------------------

``exp_wait`` is set when a lane holds an overflow while ``resp_next_ready``
is 0. With device faults alone this cannot happen. A lane never holds more
words than were sent to it, because a word beyond those is stray and
disables the lane. While the next word's expected or mask word is missing,
the issue limit keeps the stimulus to at most 16 payload words past the last
word written, so a lane holds at most 18 words waiting for them, against the
29 of an overflow. The bound fails only when words already written are
dropped, which a fill reset does through ``resp_set_abort``.

``+test=reset_fill_ring`` now reaches it with conforming devices. The run
has sets of 40 slots and a round trip of 150 core cycles, so the expected and
mask words of set 2 wait for the half of set 0 and are written behind the
stimulus of set 2. A fill reset at word 30 of set 2 drops those words. The
release stops at word 0 of set 2 while every lane goes on receiving it, and
every lane fills. The test checks that each lane is disabled with the
overflow cause, that ``ERROR.EXP_WAIT`` is set, that no lane pulses
``site_fail``, and that a core reset recovers:

.. code-block:: text

   [13241.523 ns] reset_fill_ring: fill reset with set 2 partly written, 110 payload words sent
   [14310.288 ns] reset_fill_ring: 125 payload words sent after the fill reset
   [14510.419 ns] reset_fill_ring: STATUS 00000006

Two statements of Pectolite-SDE interface do not hold in this case. Section
Clocks and resets says that the run stops 16 payload words into such a set,
but here it stops 45 words in, because its stimulus had run ahead of the
expected and mask words that the reset dropped.
Section Responses says that no lane can fill while the release waits, and
here every lane does. The RTL and the interface are left as they are.

Not checked
-----------

Gate-level simulation was not run, so the new cases have not run on a
netlist. The arguments for mutants 7, 14, 90 and 98 were not proved by a
tool. The proof of the stimulus retry covers functional mode only, with the
clock gates passed straight through and the macro data left free.
