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
  and a cut frame ends in EOFa. A frame that the received stream leaves
  without its EOF (a lone SOF, or an ordered set in place of the EOF) goes
  out as received, and the next SOF ends it;
* the late-verdict counter stays at 0 in traffic within the specification.

Where the lane closes a frame with EOFa because receive valid dropped inside
it, the bench drops the rest of that frame up to and including its EOF, which
the lane sends as IDLE, and expects an SOF in the same block, and the frame it
opens, as received.

The statistics that the bench can count exactly (frames, jammed frames, R_RDY
inserted and deleted, code errors, codewords) are read back and compared. So
is the underflow counter, as the specification counts it: one underflow for
each link loss, one or two when the link is lost inside a frame, and none for
a flush with the link up or for a transmit reset. Only the capacity run, whose
clocks are outside the specification, and the late and eof_sof_abort tests,
which drop receive valid inside frames, leave it open. The lone_sof test accepts
one underflow for each receive gap behind a frame without its EOF, which the
lane holds open until the next SOF. Flushed blocks are exact wherever the
bench knows where the flush falls in the stream.

In the action_swap test the rule word changes while headers are compared, so
each frame may leave unchanged or discarded whole. The scoreboard takes a
frame that does not come at all as discarded and counts it. In every run, a
CRC word sent inverted or an EOF sent as EOFni where the model's verdict asks
for neither is reported as such.

The fifo run also follows the clock compensation block by block. The model
logs every block it rewrites, fill included, and the bench matches the blocks
at the transmit pins against that log. Blocks that are not fill must come one
for one with both words equal. The fill blocks between two of them must be
the model's fill blocks of that gap, less the deleted ones, or with copies of
the last fill block sent added. The insertions and deletions found this way
must equal the fill counters. A gap that held both would be counted short by
the same number on each side, so the run keeps its gaps too short for both.

Random streams
--------------

A run draws its stream from the simulator's random seed, so it repeats
exactly. ``+seed=N`` restarts the stream from seed N at time 0, and without it
the stream follows ``+verilator+seed``, which the sign-off sets to 1. The
sign-off takes at most twelve runs, so a stream that once found a fault
replaces its test's default stream in the bench list rather than adding a
run, as in ``+test=delays +seed=7``. For the same reason each test added after
release 1.3 runs behind an older test in one run, at a seed where it fails on
release 1.3's RTL.

A run of several tests, such as ``+test=resets,rx_reset_link_up +seed=53``,
gives each test the stream that it has when run alone at that seed. When a
test ends, the bench ends every process that the test left running, stops the
stimulus and asserts every reset port for 200 ns with the clocks running.
Then it stops the clocks and the register port with every clock low, builds
the direction objects, models and scoreboards again, and sets its counters,
test variables and watchdog limit to their values at time 0. The stream
restarts from ``+seed``, the clocks restart with their phases of time 0, and
the next test begins with its own power-on reset, as it does alone. A run of
several tests without ``+seed`` draws one seed from the ``+verilator+seed``
stream and restarts each test from it. Note that flops without a reset and the
SRAMs keep what the test before left in them, where a test run alone finds
them at their power-up values.

``make bench-sweep`` builds the bench once with the sign-off's options and
runs the tests of every entry of the bench list, those of a run of several
together, with ``+seed=1`` to 50 (``SWEEP_SEEDS``), eight at a time. It writes
one line per run to build/sweep/results.txt and a summary per entry to
build/sweep/summary.txt, and fails if any run fails. It
takes about two minutes on 8 cores. Neither CI nor the sign-off runs it, and
its results are kept with the run records.

Runs
----

Each run is one entry of the bench list in design.json. It names one test, or
several separated by commas that run in turn in one simulation, and the seed
they share. The bench prints a line naming each test as it starts and, in a
run of several, one with its result as it ends. Each test has its own watchdog
limit, counted from its start, so a run of several has the sum of their
limits. A run ends in ``BENCH PASS`` only when every test in it passed, and in
``BENCH FAIL`` otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - sustained traffic at nominal clocks in both directions, ppm offsets,
       rules on and single low ready edges, with two deletable fill blocks
       kept in each gap; the activity for the power estimate
   * - ``+test=capacity``
     - receive and transmit clocks at 500 MHz; prints
       ``FIGURE core_blocks_per_kcycle``
   * - ``+test=latency``
     - D = 0 at nominal fill; prints ``FIGURE zero_delay_latency_ns``
   * - ``+test=delays +seed=7``
     - D = 0, 1, 2, 3, 767 and 768 with back-to-back blocks; at each D a link
       loss by valid flushes exactly D + 2 blocks and counts its underflows.
       The stream puts a codeword marker on the first pair after a link loss
       (finding 19)
   * - ``+test=jam``
     - every action with minimum frames back to back in both directions at
       D = 0, 1 and 768; a flush in dense traffic; then runs of 1 to 20 one-
       and two-block frames back to back, each before a minimum frame that
       hits a rule and must be jammed with no late verdict (finding 22)
   * - ``+test=linkloss,lone_sof,eof_sof_abort +seed=11``
     - three tests in turn

       * ``linkloss``: link loss and return mid-frame at D = 0 and 768, by a
         stopped receive clock and by valid dropped with the clock running;
         one link down while the other carries traffic. The stream returns a
         link at D = 768 with a first block that a cleared descrambler turns
         into valid words
       * ``lone_sof``: rule 0 discards frames whose header byte 0 is 2.
         Direction A at D = 0 carries frames that no rule matches, 3 fill
         blocks apart, around a block [SOF, SOF] whose word-1 frame is
         discarded and a receive gap of 22 pairs after it, three times. The
         word-0 SOF must go out alone, with no EOF, no frame aborted and the
         underflow counter unchanged. Then frames whose EOF word is no EOF (95
         75 D5 and 8A F5 D5), once followed directly by frames and twice by a
         receive gap. Every frame behind them must arrive intact, and only the
         frame without its EOF may be closed by EOFa. Last, every frame is
         discarded, 4 to 9 fill blocks apart, with ``rxa_clk`` 100 ppm fast and
         ``tx_clk`` 100 ppm slow. Low ready edges bring the level to the delete
         threshold, and in the 24 us after one more [SOF, SOF] block at least 2
         fill blocks must be deleted, the write-side level must stay at 21 or
         below and the overflow counter at 0
       * ``eof_sof_abort``: D = 0, eight trials alternating between the
         directions: 60 fill blocks, a frame of 40 payload words with its SOF
         in word 0 and receive valid low for 12 to 19 pairs 10 blocks into it,
         which the lane closes with EOFa, and a frame of 10 payload words whose
         SOF is word 1 of the first frame's EOF block. That block must go out
         as [IDLE, SOF], and the second frame intact
   * - ``+test=late +seed=2``
     - receive valid dropped inside a header, so that a verdict is late; and
       for 1 to 25 pairs between the CRC block and the EOF block of
       corrupt-CRC frames, up to the longest gap that keeps the link up, with
       only the stream's own fill before the next frame. No CRC word may go
       out plain (finding 21). Then 120 receive pauses of 10 to 24 pairs per
       direction that hold a corrupt-CRC block at the end of the line, each
       followed after 0 to 3 fill words by a frame that no rule matches. Only
       the paused frames may be closed by EOFa, and every other EOFa at the
       pins fails the run
   * - ``+test=rate``
     - rate monitor at -100, 0 and +100 ppm; a receive clock stopped inside and
       between gates; a receive reset inside a gate
   * - ``+test=resets,rx_reset_link_up +seed=53``
     - two tests in turn

       * ``resets``: the power-on reset at minimum lengths from a random start
         state; each reset alone in mid-traffic at its minimum length, and an
         access in the first cycle after each reset ends; a receive reset of
         300 ns and one of 20 ns with the clock running and the link down for
         400 ns, after which the first pair must go out and be counted (finding
         19); receive and transmit resets behind shut gates, which at this
         stream catch a receive reset bringing the link up (design review,
         finding 23); then all resets together, starting in each cycle of a
         transfer between clocks
       * ``rx_reset_link_up``: frames of 300 to 528 payload words, 2 or 3 fill
         blocks apart, at D = 0 to 2 and nominal clocks in both directions.
         Eight receive resets of 20 to 40 ns, alternately in A and B, each
         while a frame passes the whole lane, after which the PHY sends fill.
         The link stays up, so neither direction's underflow counter may move.
         The cut frame must be closed by one EOFa, and no other frame of either
         direction aborted
   * - ``+test=idle,held_verdict +seed=1``
     - two tests in turn

       * ``idle``: traffic, then both links down with ``tx_clk``, ``core_clk``
         and ``cfg_clk`` running; brackets the idle window for the power
         estimate
       * ``held_verdict``: direction A carries one-block frames and frames of
         up to 4 payload words, 1 or 2 fill blocks apart, that no rule matches.
         In 80 trials a frame that rule 0 invalidates is sent, and GATE_CTRL
         forces the matcher shut at a time swept across that frame's compare,
         then opens it 300 to 600 ns later. No frame that no rule matches may
         leave changed. The trial frame leaves with EOFni exactly when its
         pulse on ``trig_out[0]`` comes before the gate shuts, and the hit
         counter rises once for each pulse, a verdict held until the gate opens
         included. Then victim trials place the last frame to take the
         trial's tag against the request that opens the gate, 40 in direction
         A and 30 in direction B. For the second set rule 0 is moved to
         direction B and the offsets found in direction A are kept, and
         direction B is checked in the same way
   * - ``+test=regs,action_swap,held_own_verdict,read_wdata +seed=1``
     - four tests in turn

       * ``regs``: register map, every counter 0 after reset, a rule's ACTION
         written ahead of its masks and values, gated regions, forced gates,
         counter latching and clear, DELAY written in traffic, rules written in
         traffic
       * ``action_swap``: rule 0 matches every header, and its ACTION is
         written 40 times, with 30 to 150 ns between the accesses, alternately
         as a discard in both directions (``0x00000701``) and as a corrupt CRC
         in neither (``0x00000103``), while both directions carry frames of 0
         to 6 payload words 1 or 2 fill blocks apart. Every frame must leave
         discarded whole or unchanged, none with its CRC word inverted, and
         rule 0's hit counter, the jammed counter and ``trig_out[0]`` must each
         count exactly the frames discarded
       * ``held_own_verdict``: the held_verdict test's traffic and trials,
         with rule 0 invalidating header byte 0 = 1 and rule 1 discarding
         header byte 0 = 2, which no other frame carries. 40 trials find the
         offsets at which the shut gate holds the trial header; then 40
         victim trials in direction A and 30 in direction B (both rules moved
         there) give the frame that takes the trial's tag again header byte
         0 = 2 and place its last header pair against the request that opens
         the gate, so that its own verdict comes 1 to 3 core cycles behind
         the held one in some of them. A victim whose own verdict comes (its
         pulse on ``trig_out[1]``) must leave discarded whole, and one without
         it unchanged; rule 1's hit counter and the jammed counter must count
         exactly the victims discarded
       * ``read_wdata``: reads with data on the write lines, links down.
         SCRATCH (four values), GATE_CTRL, RATE_CTRL, DELAY of each
         direction (two values each), and the six values, six masks and
         ACTION of the first and the last rule are each written and then
         read twice with the complement of the written value on
         ``reg_wdata``. Both reads must return the written value (within
         the register's bits), so a read that writes the register shows in
         the second. A read of TRIG_SW with every write data bit at 1 must
         return 0 and pulse no ``trig_out`` line
   * - ``+test=fifo``
     - longest frames with an insert rule of N = 15 and two deletable fill
       blocks in each gap, receive and transmit clocks 200 ppm apart both
       ways. Receive valid low for one pair after the header of 20 frames per
       direction at the lowest level in traffic (finding 18). The interface's
       ready pattern at its limit, five low edges late inside a longest frame
       every 1,000 edges (finding 15). With ready high and no receive gap,
       DIR_STATUS is read about every 160 ns for 4 us per direction, once
       with the receive clocks slow and once fast, and the write-side level
       must stay within 13 to 21 blocks, the low and high points of the
       specification's FIFO sizing (finding 14). No frame aborted, overflow
       and underflow unchanged, fill counters equal to what the pins show

Unit benches
------------

Several modules also have a unit bench of their own in tb/unit, named after
the module with a ``tb_`` prefix. ``make unit`` builds each bench there with
Verilator against the RTL and the macro and clock-gate models, and runs it in
its own folder under build/unit at seeds 1, 2 and 3 side by side. Every flop
and undriven input starts random (``+verilator+rand+reset+2``), and the seed
also sets the stream of a bench that draws one. It prints one line per bench with
its result and its build and run times. A run passes when it exits without
error within 240 s, prints no ``FAIL``, ``%Error`` or ``%Fatal``, and prints
its pass line (``PASS`` or ``N passed, 0 failed``), and a bench passes when
its run at every seed passes. Each of the rate-monitor and statistics benches
has a watchdog of its own. All nine benches take about 2 minutes from clean,
about 70 s of it building and 50 s running, and the sign-off target runs
``make unit`` with the project's other checks.

A reset port that is low from time 0 gives the simulator no falling edge, so
a reset synchronizer keeps its random start until the first edge of its
clock, where in silicon it is held from power-up. The lane bench and the
register port and transmit FIFO benches therefore lower their reset ports
just after time 0, before the first clock edge. The transmit FIFO bench counts
the overflow and underflow outputs only from the end of the power-on reset,
because up to the first edge of that reset they still hold their random
start.

The sign-off runs the lane bench with every flop starting at 0. ``make
lane-random-start`` builds the lane bench with the sign-off's options and
runs ``+test=resets +seed=53`` with every flop and undriven variable random
(``+verilator+rand+reset+2``) at seeds 1, 2 and 3 side by side
(``LANE_SEEDS``). A seed passes as a sign-off run does, and the target fails
if any seed fails. It takes about a minute, most of it building. On the RTL
with the fault of design review finding 20 brought back, every seed fails.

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
bench fails on that check at every seed. The benches as they stood before
both passed.

The jam limit
-------------

The jam limit's tests are in the lane bench, the model and the matcher's unit
bench. The reference model keeps each rule's ``LIMIT`` and
the count left, in one set for both directions, so a limited rule counts its
verdicts in compare order over both. A spent rule passes its header on to the
next rule, and ACTION reads back the count left.

The lane bench adds a phase to the jam run. Rule 0 corrupts the CRC and is
limited to 3 verdicts, and rule 3 invalidates half of rule 0's headers, in
traffic both ways at D = 6. Headers that can hit rule 0 go out in alternating
slots per direction, so that the compare order of the two directions is known.
Each of two armings is checked frame by frame against the model, by rule 0's
hit counters (exactly 3 over both directions), by the CRC words inverted at the
pins, by the trigger pulses and by ACTION read back with a count of 0 and every
other field as written. Some of the headers that the spent rule would have won
must go to rule 3, and some must pass. A third round writes a count of 5 with
``LIMIT`` at 0, and every matching header must hit with the count unchanged.
The scratch register is written while the rule counts.

The matcher's unit bench checks every row of the interface's table for the
jam limit cycle by cycle: the other direction's header one cycle behind the
last count (A then B, B then A, and both in one cycle), a rule that matches
and loses or is not qualified, an ACTION write swept over the five cycles after
a header (with one and two verdicts), a stop by a count of 0, an ACTION read in
the lowering cycle, VALUE and MASK writes in the lowering cycle, ``LIMIT`` at 0
and a core reset. Its random rounds limit half of the rules and arm them again
every 25 rounds.

Six wrong copies of the matcher were run against both benches, and each failed
at least one: a count lowered with ``LIMIT`` at 0, no spent check for the
header one cycle behind, a lowering that wins over a write, a verdict in the
write's compare cycle that lowers the written count (the review's high
finding, which the sign-off configuration also brings back as a fault),
a gate enable without the lowering, and fields that a core reset leaves. The
lane bench caught two of them, and the unit bench all six.


The spent mark
--------------

The spent mark's tests are in the lane bench, the model and the matcher's
unit bench. The model counts a mark
for the verdict that takes a limited rule's count from 1 to 0 (four-rule build
only), and gives it back with the count when a flush drops the header before
it left the buffer.

The lane bench watches lines 0, 4 and 5 of ``trig_out``. Every TRIG_SW write of
the jam run sets bits 4 and 5 together, so line 5 shows where each software
pulse landed, and line 4 must be high in exactly those cycles plus, for an
arming whose count runs out, the cycle of the last verdict's pulse on line 0.
Each arming of the jam-limit phase is checked so, with counts of 3, 3, 1 and 2,
a count of 0 and ``LIMIT`` at 0 with a count of 5, and the model's marks are
compared with the arming. Four more phases follow:

* A stop (``LIMIT`` 1, count 0) written between verdicts: no verdict after it
  and no mark.
* A flushed last verdict: the direction that takes the count drops valid in
  the pair that releases the header's last block, so the link-down flush drops
  the frame at a place the model knows. The count, the one hit and the mark
  are checked against the model, and the flushed direction must be the one
  whose hit counter moved.
* A late last verdict: at D = 0 only the frame whose header hits the limited
  rule gets a receive gap inside its header, and armings repeat until one is
  counted late. Each arming is checked for one hit, a count of 0 and the mark.
* Sweeps of 40 armings of a count of 1 each, with an ACTION write, a GATE_CTRL
  force shut (then automatic) and a TRIG_SW write stepped 3 ns at a time
  around the traffic. The limited rule alone is enabled, with action 7, so
  the stream does not depend on where a write lands. Each outcome must be one
  that the specification allows, with the mark on the right pulse.

The matcher's unit bench now runs the matcher on a clock of its own, which it
can stop as the regional gate does, and takes the outputs only after an edge
that clocked the matcher, as the lane does. Its random rounds check
``hit_last`` in every cycle against the bench's reference (175 to 225 marks a
seed), and directed cases check armings of 0 to 3, an ACTION write of a count
of 5, 1 or 0 in each of the five cycles after a header (no mark for a write in
the second compare cycle or the lowering cycle), the clock stopped at the edge
after a last hit for 1 and 6 cycles (one mark, and the headers behind judged
with the rule spent), and a core reset in the hit cycle.

Two wrong copies were run: a mark not qualified by the matcher's gate of the
last edge fails the lane bench's GATE_CTRL sweep (``trig_out[4]`` high for
the whole time the gate was shut), and a mark that ignores an ACTION write in
the lowering cycle fails the unit bench at every seed. The sign-off
configuration brings back the review's high finding as a fault
(a mark with every verdict of a limited rule), run on the lane bench.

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

* The lane bench's jam-limit phase keeps the two directions' headers apart on
  purpose, so it never sees the race of a header one cycle behind the last
  count; only the matcher's unit bench does.
* The flushed last verdict always falls in direction A, whose slot comes
  first at the release time that the case uses, so no bench flushes a limited
  verdict of direction B. Until run r11 its two direction watchers were
  forked from one loop copy, which the simulator shares between the two
  processes once it indexes a clock edge, so both watched direction B: the
  case failed at seed 2 and passed seeds 1 and 3 without flushing behind the
  verdict.
* The lane bench's flushed last verdict comes from a link-down flush, since
  a DELAY or DIR_CTRL write can't land at a known block and holding valid
  longer than a register access takes brings the link down first. No bench
  flushes a limited verdict by a DELAY or DIR_CTRL write.
* In the lane bench's sweeps, no ACTION write landed in a last verdict's
  second compare cycle or lowering cycle, and no TRIG_SW pulse fell in the
  cycle of a mark (the pulse lands 38 cycles after the request, and the
  verdicts spread over about 100), so those two cases are exact only in the
  matcher's unit bench, and the merge of a TRIG_SW pulse with a mark is not
  exercised. The GATE_CTRL sweep reached the edge after a hit at seed 1 only
  by its timing. A core reset in the cycle of a last verdict is run only in
  the unit bench, which does not hold the trigger bus's register. In the
  ACTION and GATE_CTRL sweeps the marks are checked against the outcomes that
  the specification allows, not against the model, since where a write lands
  is not known there.
* The cycle-exact write and read checks of the matcher's unit bench take a
  register access to be done in the cycle after its request at the matcher's
  bus registers, which the specification does not state.
* No bench writes ones to ACTION's unused bits 3 and 31:24.
* The action_swap test does not know which rule word each header saw, so it
  checks each frame only against both outcomes, and the counters against the
  frames found discarded.
* The held_verdict test places a trial frame to within half a receive pair,
  and its GATE_CTRL requests fall on ``cfg_clk`` edges, so the offsets it
  reaches between the request and the trial header lie about 1.2 ns apart. A
  held verdict comes at three or four of them (17.2 to 20.7 ns at seeds 1 to
  3), and the frame that a wrongly applied verdict hits depends on where the
  tags stand when the gate opens. Its victim trials aim one frame at the held
  tag, the last to take it before the gate opens, with its last header pair
  drawn over the held offsets widened by one pair on each side. Its lookup
  meets the held verdict's arrival to the cycle only in some of its trials
  (40 in direction A, 30 in direction B),
  and only trials whose header waits in the holding or select register test
  the select stage's held tag.
* Outside the read_wdata test the bench's reads carry 0 on ``reg_wdata``,
  or, in the resets test's reads in the first cfg cycle after a reset, the
  data of the access before. The read_wdata test reads the global
  read-write registers, each DELAY, the first and the last rule's registers
  and TRIG_SW with other write data; it reads no other rule that way, and
  neither DIR_CTRL nor STATS_CTRL: a read of DIR_CTRL that flushed its
  direction with the links down, or a read of STATS_CTRL that cleared the
  counters while they hold 0, would change nothing that the test reads.
* The held_own_verdict test's victims get their own verdict right behind the
  held one, 1 to 3 core cycles after it, in 9 of its 40 trials in direction A
  and 4 of 30 in direction B at seed 1; the other victims' headers met the
  shut gate or were compared after the held verdict had passed. It runs at
  nominal clocks only.

* The top-level bench sees a corrupt-CRC block wait for its EOF and leave
  inverted only for gaps of 5 to about 9 pairs. From about 10 pairs the
  transmit FIFO runs empty during the gap and the frame is closed ahead of
  its CRC block, so the late run checks only that the CRC word never goes
  out plain. The rewrite stage's unit testbench covers gaps of 0 to 70 empty
  cycles.
* The late run's pauses behind a waiting corrupt-CRC block catch a read side
  that restarts on a single entry while the write side still delivers only
  now and then. With that fault 4 to 11 of the 120 pauses per direction
  aborted the next frame at seeds 1 to 3.
* In the rx_reset_link_up test the PHY sends fill from each receive reset on,
  so the rest of a cut frame never arrives after the reset, and no run sends
  one.
* With ``tx_clk`` stopped across a core reset, the underflow count of a cut
  handshake can arrive after the reset. The integration notes require
  ``tx_clk`` to run during resets, and no run stops it.
* A link lost inside a frame may count a second underflow when fewer than 5
  entries were ahead of the stalled frame. The bench cannot see the entries,
  so it accepts one or two whenever the blocks that have left the buffer
  leave a frame open.
* The fill counters are held exact only in the fifo run, whose gaps are too
  short to hold both an insertion and a deletion. Other runs do not check
  them.
* The fifo run places its one-pair receive gaps at random points after the
  header. It reads the write-side level through DIR_STATUS every 500 ns
  (11 to 16 blocks at seed 1), but does not know the level at each gap. The
  ready pattern is run only as five low edges in a row, and only with the
  clocks 200 ppm apart.
* The level band of the fifo run is read through the register port, whose
  clock is an exact multiple of the core clock's period and near a multiple of
  half the transmit clock's. The reads therefore fall at nearly the same phase
  of the transmit and receive clocks, and a dip that lasts a few core cycles
  can go unseen. At seed 1 the reads show 14 to 16 blocks with the receive
  clocks slow and 17 to 19 with them fast.
* A test that runs behind another runs at times offset by its start. A wait
  that gives up after a fixed time compares differences of these times in
  floating point, which round differently at the offset, so it can end one
  poll earlier or later than in the test run alone, and the test then goes on
  from a shifted stream. On the current RTL every test of the four runs of
  several prints the same notes as it does alone. On release 1.3's RTL the
  eof_sof_abort test behind linkloss departs from its run alone at the
  time-out of its second trial, and fails in both.
* The sign-off takes at most twelve runs. The all-resets steps therefore run
  inside the resets test, four tests run a stream that once failed in place
  of their default stream, and five tests run behind another test in its run,
  at that run's seed. The idle and regs tests run at ``+seed=1`` with the
  tests behind them, so the sign-off does not run them on the stream of
  ``+verilator+seed``. The sweep runs every run of the bench list at 50
  seeds, outside the sign-off.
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
* ``make unit`` runs each unit bench from a random start state at three
  fixed seeds only, and each seed also moves the bench's own stream. Start
  states and streams are not swept as the lane bench's streams are.
* ``test_mode`` and scan are not exercised by the bench; the scan shift
  simulation on the netlist covers the chains. The 34 flops of the 17 reset
  synchronizers are on no chain, and the scan check traces scan cells only,
  so it does not count them; they are a known miss of scan (integration
  notes, Test).
* Mutants that survive the draw on the current RTL (28 of 30 and 17 of 20
  caught in run r14's and run r15's sign-offs, the same survivors as in run
  r13's, where release 1.0's draw caught 26 and 19; without the
  held_verdict test's victim trials the draw caught 26 of 30). The
  draw runs the lane bench alone, since an extra bench must have the lane as
  its top and may not reach inside it. So a unit bench that forces flops
  cannot answer a survivor there. Each survivor below is out of reach of any
  run, for the reason given:

  * Bit 4 of a statistics high part stuck at 0 in its count (the overflow
    counter of direction B). Only a count past 2^36 sets it. No lane
    run takes a counter past 32 bits (see the point on 48-bit counters above)
    and the RTL has no preload path.
  * The delay buffer's read capture loading whenever its gate is open, in
    place of only on ``fetch2_q``. The gate opens only on ``fetch2_q`` or in
    reset, so the extra loads fall in reset, where nothing reads the capture
    before the next fetch. The sign-off's proof did not finish on it.
  * The transmit FIFO's underflow hold register reloaded whenever no request
    is outstanding. The core side reads that register only while a request
    is outstanding, so no count changes, the exact counts included.
  * The rate monitor's clock-stop counter of port B reset to 4 in place of 0.
    It then calls the receive clock stopped after 12 quiet core cycles from
    the end of a reset, in place of 16, and the clock must return within 12
    to 15 cycles for this to differ. A stop seen there falls in the first gate
    after the reset, which never reports, and that gate's end clears it. Only
    a RATE_CTRL write whose restart lands in the first ten core cycles after
    the reset ends would start a gate that reports, and no run can place a
    register write and a receive clock to the core cycle.
  * The transmit FIFO write side's reset synchronizer with its first stage
    never reset, which releases that side one core edge early. No output
    shows which block the release admits first.

  Two survivors of earlier draws are not in this one. The matcher gate's
  enable stuck at 1 at the clock gate's pin (release 1.0) shows only in the
  idle power, since STATUS shows the enable flop. A verdict-table entry reset
  or cleared to "no header" in place of "expired" (the draw before the
  fixes) marks its entry ready when a verdict arrives after a flush, but the
  next SOF that takes that tag sets it waiting first, and the specification
  bounds the verdict to arrive before that SOF.

  The tag compare of the verdict bypass stuck at 1 and direction A's
  select-stage term of the matcher's held tags stuck at 0 are caught by the
  held_verdict test's victim trials, which run in both directions, so the
  first is caught in the rewrite stage of either. A verdict held behind a
  gate forced shut arrives 1 to 3 cycles after the gate opens, so it can
  meet the lookup of a late frame whose header was lost at the shut gate. With the first mutant
  that frame takes the verdict. With the second a frame that takes the held
  tag while the header waits in the holding or select register is not marked,
  and the held verdict is applied to it at its lookup.

  The reset term of the matcher's ACTION load stuck at 1, which loads ACTION
  with the mask's data on every mask write through their shared clock gate,
  is caught by the regs run, which writes a rule's ACTION ahead of its masks
  and reads it back. The test-mode select of a receive buffer's reset
  synchronizer, inverted, is caught by the resets run (the receive reset
  behind a shut gate with the clock stopped), the verdict bypass inverted by
  the delays, late and resets runs, and the line's CRC marking stuck at 0 by
  the late run's short gaps.
