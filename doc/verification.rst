Verification plan
=================

The lane is verified at the top level by one self-checking testbench,
``fcj_lane_tb`` in tb/, written from the specification and the interface
document. It drives both receive ports with random frames, fill and R_RDY,
programs jam rules through the register port, and checks the transmit ports
against a SystemVerilog reference model in model/.

Checking
--------

The scoreboard descrambles each transmit port with one continuous
descrambler, so a block that the lane scrambled against the wrong history
shows up as a code error. It decodes the blocks into words and compares the
words that are not fill (IDLE and ARB(ff)) with the model's sequence for that
direction. Fill is left out of the comparison because the clock compensation
inserts and deletes fill blocks at places that depend on the FIFO level.

In every run the bench also checks that:

* every transmitted block is a valid code, unless the bench sent a code error;
* ``tx*_cw`` is high in exactly one pair of every 40 taken;
* every frame on the line ends in an EOF directly after its last data word,
  and a cut frame ends in EOFa;
* the late-verdict counter stays at 0 in traffic within the specification.

The statistics that the bench can count exactly (frames, jammed frames, R_RDY
inserted and deleted, code errors, codewords) are read back and compared.

Runs
----

Each run is one plusarg of the bench. Each has its own watchdog and ends in
``BENCH PASS`` or ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - sustained traffic at nominal clocks in both directions, ppm offsets and
       rules on; the activity for the power estimate
   * - ``+test=capacity``
     - receive and transmit clocks at 500 MHz; prints
       ``FIGURE core_blocks_per_kcycle``
   * - ``+test=latency``
     - D = 0 at nominal fill; prints ``FIGURE zero_delay_latency_ns``
   * - ``+test=delays``
     - D = 0, 1, 2, 3, 767 and 768 with back-to-back blocks
   * - ``+test=jam``
     - every action with minimum frames back to back in both directions at
       D = 0, 1 and 768
   * - ``+test=linkloss``
     - link loss and return mid-frame at D = 0 and 768, by a stopped receive
       clock and by valid dropped with the clock running; one link down while
       the other carries traffic
   * - ``+test=late``
     - receive valid dropped inside a header, so that a verdict is late
   * - ``+test=rate``
     - rate monitor at -100, 0 and +100 ppm; a receive clock stopped inside and
       between gates; a receive reset inside a gate
   * - ``+test=resets``
     - each reset alone in mid-traffic at its minimum length, and an access in
       the first cycle after each reset ends
   * - ``+test=resets_all``
     - all resets together at their minimum lengths from a random start state,
       starting in each cycle of a transfer between clocks
   * - ``+test=idle``
     - traffic, then both links down with ``tx_clk``, ``core_clk`` and
       ``cfg_clk`` running; brackets the idle window for the power estimate
   * - ``+test=regs``
     - register map, gated regions, forced gates, counter latching and clear,
       DELAY written in traffic, rules written in traffic

Unit benches
------------

Several modules also have a unit bench of their own in tb/unit, named after
the module with a ``tb_`` prefix. ``make unit`` builds each bench there with
Verilator against the RTL and the macro and clock-gate models, runs it in its
own folder under build/unit, and prints one line per bench with its result
and its build and run times. A bench passes when it exits without error within
240 s, prints no ``FAIL``, ``%Error`` or ``%Fatal``, and prints its pass line
(``PASS`` or ``N passed, 0 failed``). Each of the rate-monitor and
statistics benches has a watchdog of its own. All six benches take about 2
minutes from clean, most of it building, and the sign-off target runs
``make unit`` with the project's other checks.

The rate-monitor bench drives each receive clock with a half period of whole
femtoseconds, so it knows the period that it drives and checks it. A gate of
G core cycles then holds a known number of receive edges, G ns over the
receive period. The receive side counts its edges from one gate-number change
to the next, and both changes pass the same synchronizer. The count is
therefore that number rounded down or up, depending on where the gate starts
against the receive clock, and the reading must be the count times the ppm per
count less 1,000,000. At +100 ppm gate 0 must count 1,000,099 or 1,000,100.
Gates follow without a break, so the counts of n gates in a row must add up to
n times that number, again rounded down or up. The bench runs five gates in a
row for gates 0 and 1, so a gate one core cycle too long or short moves the sum
by 2.1 counts and fails.

``make unit-selftest`` runs the rate-monitor and statistics benches on copies
of the RTL with one deliberate bug each, a gate 0 one core cycle too long and
a high-word holding register loaded by every read. It passes only if each
bench fails on that check. The benches as they stood before both passed.

Assertions in the RTL
---------------------

The delay buffer carries an assertion that no write reaches an address whose
read is still pending. It runs in every simulation of the RTL.

Sign-off of function
--------------------

The sign-off command runs the bench on the RTL, on the synthesized netlist
and on the final netlist, measures coverage and draws mutants. Its results are
in the run records.

Known weaknesses
----------------

These were found by the testbench, by the mutant draws or by reading the
design, and are open.

* A corrupt-CRC block waits at the end of the verdict line only after 12 or
  more empty cycles, and the ``late`` run's gaps between the CRC block and the
  EOF block (1 to 4 pairs) stay below that. So the top-level testbench reaches
  the wait through link losses inside corrupt-CRC frames, where the flush
  drops the waiting block, but never sees an EOF release it. The rewrite
  stage's unit testbench covers gaps of 0 to 70 empty cycles.
* With ``tx_clk`` stopped across a core reset, the underflow count of a cut
  handshake can arrive after the reset. The integration notes require
  ``tx_clk`` to run during resets, and no run stops it.
* After a flush the transmit FIFO's read side counts underflows while the
  FIFO refills from inserted fill, and an underflow from a link loss can land
  only when the direction's gate next opens. The bench checks the underflow
  counter within bounds, not exactly. Around a transmit reset with the links
  down its lower bound is one lower per direction, since the reset clears the
  underflow handshake.
* ``linkloss`` failed once with another random stream of the bench (an
  unexpected ordered set on port B after a link return), when an unrelated
  change shifted the stream. The cause was not found.
* No run of the lane bench takes a 48-bit counter past 32 bits, so at the top
  level the high word is only read as 0. The statistics unit bench covers the
  latch. It counts every counter from zero through 2^32 and 2^33 with reads
  around each carry, and checks that a later low-word read of another counter
  re-latches. The RTL has no preload path, so high words above 2 and the
  48-bit wrap are reached only by forcing the counter flops in that bench to
  values just below a carry, and only the counting from there on is real.
  A clear by STATS_CTRL leaves the holding register as it was, which the
  specification does not define, and no bench checks it.
* The lane bench runs only the shortest rate-monitor gate. The two longer
  gates (0.24 and 2.4 million core cycles) run in the rate-monitor unit
  bench, at -100, 0 and +100 ppm on each port, with every count checked
  exactly as described under Unit benches. A stopped clock and a receive
  reset are run there in the short gates only, and offsets other than these
  three are not run.
* The unit benches run with every flop and undriven input starting at 0.
  With a random start state two of them fail: the register port bench sees
  the acknowledge high one cfg cycle into its reset, and the transmit FIFO
  bench counts one overflow more than the single blocks that it misses. Neither
  cause has been looked into.
* The review findings still open (15, 18 and 19 in the design review) have
  no test.
* ``test_mode`` and scan are not exercised by the bench; the scan shift
  simulation on the netlist covers the chains.
* Mutant survivors in the last draw: a reset synchronizer's test-mode
  select, the matcher gate's enable stuck open (power only), the transmit
  FIFO's underflow hold register reload and one verdict-table reset value
  (neither changes an output under the specification), and a rate-monitor
  counter's reset value, which the first receive clock edge overwrites.
