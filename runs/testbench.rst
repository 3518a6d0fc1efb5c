Testbench time scale and weaknesses
===================================

Time scale
----------

Only the top module of the testbench set a time scale. The reference model,
the device model, the port interface, the environment and the kit cell
models set none, so each simulator gave them its own default. The four-state
simulator takes 1 ns with a precision of 1 ns for such a unit. The
environment's 0.05 ns wait after ``fill_rst_n`` falls then rounds to no wait
at all, and the check that ``fill_tready`` has fallen runs before the reset
reaches it. The runs in Mutants, coverage and the response guards needed a
default of 1 ns/1 ps on the simulator's command line for that reason, and
the mode switch run on the layout netlist set the same default.

Each of those five files now sets ``1ns/1ps`` below its title, as the top
module does, and the command-line default is gone from the netlist run. The
cell models and the netlist hold no delay, so they need no time scale. The
RTL sets none either and holds no delay. It is frozen and left as it is, so
the simulator still warns once a run that the RTL package has no time unit.

Both rows come from the four-state simulator with seed 1, on the RTL and the
twelve runs of ``design.json``, with no default time scale on the command
line:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Runs passing
     - 11 of 12
     - 12 of 12
   * - ``+test=reset_fill_ring``
     - 10 mismatches
     - 0 mismatches

Before, the ten mismatches were the ten offsets of the case that resets the
fill side in each cycle after a beat:

.. code-block:: text

   MISMATCH [18077.040 ns] fill_tready is 1 right after fill_rst_n falls
   MISMATCH [37073.363 ns] fill_tready is 1 right after fill_rst_n falls
   BENCH FAIL: 10 mismatches in reset_fill_ring

With the default given on the command line, the testbench before the change
passed all twelve runs.

The README's test command, run with four cores on the changed testbench,
passed design, bench, coverage and mutants, and lock had nothing to compare.
Its figures match those of Mutants, coverage and the response guards:

.. code-block:: text

   PASS  bench        19 of 19 items passed, 86 s
   PASS  coverage     3 of 3 items passed, 96 s
   PASS  mutants      2 of 2 items passed, 364 s
   lines | 99.812 % (at least 90), 1063 of 1065 covered
   branches | 99.764 % (at least 90), 423 of 424 covered
   all | 93.333 % (at least 85), 28 of 30 caught
   control | 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)

``make modeswitch-netlist`` without the default passed from X and from the
three random starts (``BENCH PASS``, 0 mismatches each). No layout was built
for this run, so it read the synthesized netlist in place of the layout
netlist. The layout netlist was not simulated.

Tests of six design faults
--------------------------

Six design faults of release 1.3 each have a test, added as further cases
of existing runs, so the bench keeps its twelve runs. The reference model
now gives each pattern set its own stimulus bit stream, which starts at bit
0 of the set's first stimulus word and reads as 0 past its last one. Sets
whose sum of advances is a multiple of 64 give the same words as before, and
every earlier case uses only such sets.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Result on the release 1.3 RTL
   * - ``+test=lane_errors``
     - Round trip one cycle below ``TIMEOUT`` (20, 63 and 200), and two
       above it (40)
     - Every lane timed out below ``TIMEOUT`` (``LANE_STATUS`` 000f801f)
   * - ``+test=lane_errors``
     - Two lanes go silent a few words apart, and both must be late
     - Healthy lanes logged 91 and 126 failing words, and the alignment
       FIFO assertion stopped the run in Verilator
   * - ``+test=schedule``
     - Sets of 100 and 60 stimulus bits, and sets of one 10-bit slot with
       64 expected and 64 mask beats
     - Wrong stimulus from slot 6 of set 0, then all three runs stalled
   * - ``+test=f_low``
     - Round trip 64 in F-low at four fill phases, with no gap in
       ``site_tx_valid``
     - 936.87 with a gap of 2 cycles at two phases (936.23 and 4 cycles at
       one phase in Verilator)
   * - ``+test=reset_core``
     - ``fill_tready`` changes only at rising ``fill_clk`` edges, and a core
       reset 150 ps before the edge of a set's last or first beat
     - ``fill_tready`` fell with each of 45 core resets
   * - ``+test=ring``
     - Core reset swept from 105 to 150 ns after the first byte of a read
     - Ten status 1 responses carried the ``LOOPS`` value

The failing lines, one of each kind:

.. code-block:: text

   MISMATCH [27540.419 ns] round trip 19 with TIMEOUT 20: LANE_STATUS (0x07) reads 000f801f, expected 00000000 under mask ffffffff
   MISMATCH [37410.419 ns] lanes 1 and 4 silent from words 150 and 152: lane 0 gave 91 site_fail pulses, expected 0
   MISMATCH [24650.944 ns] fill stream stalled with 80 beats left (fill_tready 0)
   MISMATCH [28950.419 ns] F-low round trip 64, fill 0 cycles late: site_tx_valid is 0 for 2 cycles within the run
   MISMATCH [43825.444 ns] fill_tready changed to 0 0.684 ns after a rising fill_clk edge (core_rst_n 0)
   MISMATCH [33960.419 ns] status 1 response carries 00000001, the request's data was 26e3541d (core reset 115.0 ns after the first byte)

``+test=schedule`` also sends five patterns of sets whose last slot starts
inside a word and ends past it, back to back and with every fourth set held
back by 30 fill cycles, so that the window drops two words in a cycle in
which the prefetch pushes one and the next set's words are queued. The
mutant that writes the pushed word into every entry in that cycle (survivor
99 of the sign-off command's draw) fails 149 times there; the fifth
pattern (five slots of 64 bits, then 40 and 40) never reached that cycle
with seed 1 and checks the stream rule only.

In Verilator, as sign-off runs it, the twelve runs took 19.0 s of
simulation before these cases and 22.5 s after, against a limit of 40 s.
The lane errors run stops at the FIFO assertion there, so about 5 us of
its simulated time on a mended RTL is not in that figure. The workload run
is unchanged and still gives 937.5.

Weaknesses
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Weakness
     - Reason
   * - ``+test=lane_errors``, expected words late with skew
     - The case accepts either no disabled lane, or lane 0 disabled with the
       overflow cause and ``ERROR.EXP_WAIT`` set. Only the first can happen,
       so the second branch never runs and checks nothing.
     - Lane 0 answers in 20 core cycles and the other lanes in 40, so it
       leads by at most about 20 words, below the 29 of a late lane. The
       stimulus stays within 16 payload words of the expected and mask words
       written, so the release waits on them for at most about 18 words
       (Pectolite-SDE interface, section Responses). A lane can fill while
       the release waits only after a fill reset drops expected and mask
       words that were already written, and the run then never becomes idle
       (section Clocks and resets). No stimulus that the interface allows
       can reach the second branch. ``+test=reset_fill_ring`` checks the
       overflow with ``ERROR.EXP_WAIT`` instead, where every lane fills.

   * - ``+test=reset_core``, check "fill_tready is 1 at a fill_clk edge
       during a reset"
     - The interface lets a core reset reach ``fill_tready`` at the first or
       second edge after ``core_rst_n`` falls, so the check requires 0 only
       from the third edge with ``core_rst_n`` low, and at every edge with
       ``fill_rst_n`` low.
     - Counted from the first edge, it fired after every core reset on the
       mended fill side (45, 2 and 47 times in ``reset_core``,
       ``reset_fill_ring`` and ``ring``). It fails 60 times in
       ``reset_core`` on a fill side whose ``fill_tready`` stays 1 through
       a core reset.
   * - ``+test=reset_core``, reset at the last or first beat of a set
     - Both data cases pass on the release 1.3 RTL. Only the edge monitor
       fails there.
     - In zero-delay simulation ``fill_tready`` is already 0 on the pin at
       the edge, so the bench and the engine agree about the beat. The
       disagreement needs the pin's output delay.
   * - Every throughput run in Verilator
     - The per-lane queues of response trailer cycles mix their lanes, so
       the response side of ``least_rate`` gives rates far above 937.5 and
       the figure is set by the stimulus side alone. The F-low cases at a
       round trip of 64 keep their own fixed arrays instead.
     - Seen in the queue sizes (1020 to 1025 entries after a 205-packet
       run). The workload figure was left as it is.

In this case a monitor of the lanes' unclaimed word counts, run once and not
kept, saw at most 21 words in lane 0 and 1 word in lanes 1 to 4. The expected
and mask words hold back the stimulus, not the release, so by the time a
response arrives its expected and mask words are written.
