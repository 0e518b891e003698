Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They worked concrete cases through it and reported only faults that they
could show with a failing case. A second review of the plan followed with more
cases. The table keeps every fault that held, with the fix that the
specification now carries and the test or run that covers it. Runs named
``+test=...`` are runs of the top-level testbench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - At D = 0 block 3k is due when block 3k+2 completes entry k. The read and
       the write of entry k fall in one cycle, the read goes first and returns
       the stale entry k-256. Every block at D = 0 is wrong, and D = 1 and 2 fail
       with back-to-back blocks. The plan also claimed two blocks of margin at
       D = 768, where there is none.
     - high
     - An entry that is due before it has been written is forwarded from the
       write staging register. The macro reads first at D = 768 (and at every
       D that is a multiple of 3), and the write waits one cycle in a second
       staging register. Entry numbers have 9 bits to tell the cases apart.
     - ``+test=delays`` at D = 0, 1, 2, 3, 767 and 768 with back-to-back
       blocks; an assertion in the delay buffer that no write reaches an
       address whose read is pending.
   * - 2
     - At D = 0 a discard rule cannot act on the SOF, since the verdict comes 6
       to 7 cycles after the header completes and the SOF is already at the
       rewrite stage. At D = 768 over a hundred minimum frames are in flight
       and their verdicts had nowhere to wait.
     - high
     - The header is captured at the delay buffer's output and a fixed 12-cycle
       line lies ahead of the rewrite logic, so at most two verdicts per
       direction are outstanding at any D.
     - ``+test=jam`` with minimum frames back to back in both directions at
       D = 0, 1 and 768 and every action; the late-verdict counter stays 0 in
       traffic within the specification.
   * - 3
     - A link drops at D = 768. Blocks leave only when later blocks arrive, so
       the last 770 never leave, the direction's gate never closes and idle
       power fails. When the link returns the stale tail goes out first.
     - high
     - A link-down flush clears the direction's buffers and state and counts
       what was dropped. The gate closes when the flush is done, which needs
       no transmit clock.
     - ``+test=linkloss`` at D = 0 and 768; ``+test=idle`` starts from traffic.
   * - 4
     - With one link down its transmit FIFO underflows on every cycle and the
       codeword marker stops, so the partner loses codeword alignment. The plan
       assumed that ``tx_clk`` stops in idle.
     - medium
     - The transmit side sends its own fill when its FIFO is empty and keeps
       the 40-cycle cadence itself. Underflows are counted on the transmit
       side and cross by handshake. Idle is measured with ``tx_clk`` running.
     - ``+test=linkloss`` (one link down, the other in traffic) and
       ``+test=idle``.
   * - 5
     - A receive clock stops inside a rate gate and returns in the next. The
       receive side never saw the gate end and returns a full count as valid,
       or a stale partial count as the next result.
     - medium
     - Every gate carries a 2-bit number that comes back with the count, and a
       count with the wrong number is dropped. A time-out reports the clock
       missing.
     - ``+test=rate``.
   * - 6
     - The plan's flop count was below the sum of its own units, and at
       scan-flop area the core came to 61% utilization, not 53%.
     - high
     - Recounted at about 16,600 flops and 43,000 synthesized cells, a core of
       about 25,500 um2. The outline is set from the first synthesis, and
       ``JAM_RULES`` brings the placed count nearest 50,000.
     - The first synthesis count and the placed utilization, recorded in the
       run records.
   * - 7
     - The trigger pins sat over direction B's macro row, at least 44 um from
       their flops. The reviewer's failing figure counted launch latency that
       a mean-arrival budget does not count, so the path does not fail as
       computed, but the placement was poor.
     - low
     - The trigger pins sit beside B's macro row with their flops a few um
       away.
     - Port timing of ``trig_in`` and ``trig_out`` at the slow and fast
       corners.
   * - 8
     - The latency table left no room for the verdict line.
     - medium
     - The transmit FIFO's nominal fill is 3 of 8 entries. The budget at D = 0
       comes to 50 ns against 60.
     - ``+test=latency``, which prints the figure that the limits hold to
       60 ns.

Second review
-------------

The second review read the plan and the requirements and ran nothing. Each
case was turned into a directed test before anything was changed. Cases 1 to 4
changed the architecture, and those changes are in the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 9
     - The plan rescrambled in the rewrite stage and had the transmit side
       send a fixed scrambled IDLE pair when its FIFO was empty. At each switch
       between the two, the partner's descrambler uses line bits from the other
       source, so up to 58 payload bits of the first block come out wrong. That
       block can be an SOF or the abort EOF. A model that compares pins with a
       copy of the fixed pair would pass.
     - high
     - The transmit FIFO stores unscrambled blocks. One continuous scrambler
       and one codeword counter on ``tx_clk`` follow the selection between FIFO
       data and the read side's own fill.
     - The bench descrambles the transmit pins with one continuous
       descrambler and fails on any invalid block, in every run.
   * - 10
     - The plan held the stream when a verdict was missing at its SOF. If the
       hold also stops the delay buffer, the rest of the header never reaches
       the capture point and the direction hangs. If it does not, the stopped
       line has no room for the blocks behind it.
     - high
     - The verdict line never stops. A frame whose verdict is missing at its
       SOF is passed and counted as a late verdict, and verdicts carry a 2-bit
       frame tag so that a late one is dropped.
     - ``+test=late``.
   * - 11
     - The link activity was taken from the bare receive clock, so a PHY that
       drops valid with its clock running never caused a flush. At D = 768 old
       frames then went out when the link returned.
     - high
     - The activity flag toggles on accepted valid pairs, so 64 core cycles
       without a pair also cause the flush.
     - ``+test=linkloss`` drops valid with the clock running.
   * - 12
     - At D = 0 the receive clock stops mid-frame. The transmit FIFO runs dry
       about 50 ns later and IDLE is sent, and the abort EOF from the flush only
       follows some 30 ns later, outside any frame. A core reset in mid-frame
       sent no EOF at all.
     - medium
     - Each block in the transmit FIFO carries a flag for an open frame. When
       an open frame is not continued, the transmit side sends EOFa directly
       after the last data block and discards the rest of that frame.
     - The bench checks in every run that each frame on the line ends in an
       EOF right after its last data word; ``+test=linkloss`` and
       ``+test=resets`` cut frames.
   * - 13
     - The receive clock stops for 1 ms inside a 2.35 ms gate and returns before
       it ends. The gate number still matches, so a count of about 575,000 is
       taken as valid, about -425,000 ppm.
     - medium
     - The core side watches a toggle of the receive clock and drops a gate in
       which the clock stopped. A receive reset clears the flag that the
       receive side saw the gate start, so a gate cut by a reset is dropped too.
     - ``+test=rate`` stops the clock inside a gate and resets the receive
       side inside a gate.

Review of the later changes
---------------------------

Four changes made after the two reviews (the 16-entry transmit FIFO with its
thresholds, the pair dropped after a link-down flush, the flush on a receive
reset, and the transmit FIFO's early close of a half pair) were given to a
reviewer who had no part in them, with the requirements, the specification
and the interface document alone. The reviewer worked the cases on a cycle
model of the FIFO written from the specification, with pointer-crossing lags
that the specification does not fix. Rows 21 and 22 were weaknesses listed in
the verification plan, and row 23 was found by a sweep of the testbench over
many random streams. Every row is fixed.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 14
     - Receive clock at -100 ppm with back-to-back longest frames: the level
       settles at the insert threshold, and with pointer lags of 3 core, 3
       transmit and 2 core cycles the read side sees 0 to 1 entry and runs
       empty inside frames (13 aborts in 400 us in the reviewer's model).
     - high
     - Fixed as the reviewer proposed: fill is inserted below 15 blocks and
       deleted above 19, which keeps at least 2 entries on the read side at
       every lag the reviewer tried. The latency at D = 0 rises to 53.5 ns
       (run r5).
     - ``+test=workload`` (direction B at -100 ppm) and ``+test=latency``;
       no run is as long as the reviewer's 400 us
   * - 15
     - ``tx*_ready`` low for 8 cycles inside one longest frame overflows the
       FIFO, since no fill can be deleted inside a frame, and the deletion can
       remove every fill block between frames.
     - medium
     - Fixed in the documents: the interface states the supported pattern, at
       most 5 low edges of ``tx_clk`` in any 1,000, for streams with at least
       two deletable fill blocks in each gap between frames. The
       specification derives it (Transmit side, FIFO sizing) with 1 block of
       headroom at the upper end. The FIFO and its thresholds are kept. The
       deletion still keeps no fill minimum in a gap.
     - ``+test=fifo``: the pattern late inside longest frames that carry 15
       inserted R_RDY each, with the receive clocks 200 ppm off ``tx_clk``
       both ways; six low edges overflow, so the run sits at the limit
   * - 16
     - A minimum receive reset in mid-traffic does not take the link down, so
       by the plan's wording nothing is flushed and a frame goes out with a
       hole in it.
     - high
     - Fixed before the review: the direction flushes on the carried reset of
       its buffer's core side. The reviewer read the older wording of the
       reset table, which now says so.
     - ``+test=resets``
   * - 17
     - The link is down and the direction's gate shut when a receive (or
       transmit) reset arrives. The carried reset of the gated side needs core
       clock edges, which no gate rule gives, so the pointers of the two sides
       disagree when the link returns and stale pairs are read.
     - high
     - Fixed: a direction's gate is open while the core side of its receive
       buffer or the write side of its transmit FIFO is in a carried reset,
       so the reset reaches them in idle.
     - ``+test=resets`` resets each receive side, and the transmit side,
       while the regions are shut
   * - 18
     - Receive valid low for one pair inside a frame with the write-side level
       at 14: the early close writes EOFa after two empty cycles although the
       read side still holds about 11 blocks, so the frame is aborted for
       nothing.
     - medium
     - Fixed: the early close is checked in each empty cycle and waits until
       fewer than 6 entries are ahead, the bound that the crossing lags give
       (at most 5 reads before the closing pair reaches the read side).
       Within the specification receive valid stays high inside frames.
     - ``+test=fifo`` (one-pair receive gaps in 20 frames per direction at
       levels of 11 to 16 blocks); unit test ``tb_fcj_tx_fifo`` (one-pair
       gaps at levels of 12 to 20 blocks, and the starvation cases)
   * - 19
     - A receive reset long enough to take the link down arms the drop of the
       first pair, although the reset cleared the pin register, so a real pair
       is dropped and not counted.
     - low
     - Fixed: the drop is armed only when the receive pin register holds a
       valid pair, which only a stopped receive clock leaves there. A receive
       reset or valid dropped with the clock running arms nothing.
     - ``+test=resets`` (valid low for 400 ns around receive resets of 300
       and 20 ns); unit test ``tb_fcj_rx_eb`` (five cases around a link
       loss)
   * - 20
     - Found by the directed case added for finding 17: a receive reset while
       that receive clock is stopped. The core side of the buffer left its
       carried reset after 20 ns, while the receive side could only clear
       when the clock returned, so the core side read the pairs left from
       before and they went out after the link returned.
     - high
     - Fixed: the core side of the buffer stays in reset until the receive
       side's release, synchronized, shows that side out of reset.
     - ``+test=resets`` (reset behind a shut gate, clock stopped)

Limits taken up as faults
-------------------------

Two limits that the specification stated, and that the verification plan
listed as weaknesses, were taken up as faults. Each was turned into a
directed case in the rewrite stage's unit testbench, which failed on the RTL
before the fix.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 21
     - Corrupt CRC with the CRC word in word 1 and receive valid dropped for
       five or more pairs (12 or more empty core cycles) before the EOF
       block. The CRC block had left the 12-cycle line before the EOF showed
       which word was the CRC, so it was sent uninverted and the jam action
       silently did not act.
     - high
     - Fixed: the CRC word is found by blocks, not cycles. A block of a
       corrupt-CRC frame with a data word in word 1 waits at the end of the
       line, while no block is behind it, until the next block enters. A
       flush drops it with the line. Every SOF and every other block keeps
       the 12-cycle line.
     - The rewrite stage's unit testbench, with gaps of 0 to 70 empty cycles
       in both directions and flushes while a block waits;
       ``+test=late`` (gaps of 1 to 25 pairs between the CRC block and the
       EOF block); ``+test=linkloss`` cuts corrupt-CRC frames
   * - 22
     - Frames shorter than a header, back to back after a full frame
       (two-block frames, or one-block frames with the SOF and EOF in one
       block), took the full frame's 2-bit tag before its SOF left the line.
       The frame was passed and counted late, and a late verdict could land
       on a short frame that had taken its tag.
     - medium
     - Fixed: 4-bit tags counted from 0 to 11 and a 12-entry verdict table,
       from the 12 frames a direction can have in flight (specification,
       Verdicts and the matcher). A block takes one tag at most.
     - ``+test=jam`` (runs of 1 to 20 one- and two-block frames, each before
       a frame that hits a rule, in both directions); the rewrite stage's unit
       testbench: full frames of every action
       followed by two-block and one-block frames, a late frame followed by
       one-block frames, blocks with two SOFs and a clear with SOFs in the
       line, in both directions at once
   * - 23
     - Found by the bench sweep (``+test=resets``, stream 53): a receive reset
       clears the receive side's link activity flag. When the flag was 1, the
       idle control took the change for a pair and brought the link up for 64
       core cycles with no pair, so the gate opened, fill was inserted and
       counted, and the next link loss counted a second underflow.
     - medium
     - Fixed: a change of the flag counts only while the receive side is out
       of reset, as its release seen through a synchronizer on the free
       clock shows, with one flop more on the flag's path.
     - ``+test=resets +seed=53`` (stream kept in the bench list)

Review of release 1.0
---------------------

Release 1.0 was reviewed again after its sign-off, with the same rules. The
rows continue the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 24
     - The clock report's core skew (43.6 ps at SS in run r6) spanned the four
       gated branches and left out the ungated branch, whose earliest sink
       (264.8 ps) made 47.8 ps over every ``core_clk`` sink.
     - low
     - Fixed: insertion and skew are judged over every core sink, through
       gates at any depth, and each branch and local gate is reported beside
       them (clocking note).
     - ``make -f scripts/checks.mk clock-report`` in run r8; its self-test on
       a copy of the routed database with local gates added
   * - 25
     - Sign-off's worst hold was +0.3 ps at FF, from ``scan_in[11]``, where the
       flow read at least its 5 ps margin. The port budgets count from the
       register that the mean-arrival helper picks. The flow picked it before
       any parasitics were read and over both corners at once, a register
       clocked 5.4 ps after the mean at FF on the extracted wires.
     - medium
     - Fixed: each corner and mode is a scene of its own, and the stages read
       the constraints again once the parasitics are in. The flow's hold at
       the 60 worst port paths lies within -0.6 and +2.7 ps of sign-off's.
     - sign-off's slack check in run r8, with the table of the ten worst
       port paths in its record
   * - 26
     - The ECO stage mirrored two cells named by their generated instance
       names, where the DRC deck found rule V0.M1.AUX.3, which breaks with any
       change of the netlist. The router reached a pin part one track wide
       with M1 from both sides, so the cell's contact under it was narrower
       than the metal. Four more such markers in run r6 lay outside the deck's
       sampled windows.
     - medium
     - Fixed: the router keeps its M1 vias inside the pins, and a query after
       each detailed route stops the stage on any pin reached from both
       sides. No instance name stands in the settings.
     - sign-off's drc check in run r8, and the query's reports
       (``10_pin_crossings.txt``, ``11_pin_crossings.txt``), which flag 39
       pins on run r6's layout and none on run r8's
   * - 27
     - From a random start state the transmit FIFO and register port unit
       benches failed. Both are bench faults: a reset port low from time 0
       gives the simulator no falling edge, so a reset synchronizer kept its
       random start until the first edge of its clock, and the FIFO bench
       counted overflow and underflow pulses before the reset acted. The
       register port's ``reg_ack`` keeps its value up to the first
       ``cfg_clk`` edge of a reset, which the interface now states.
     - low
     - Fixed in the unit benches. ``make unit`` runs every unit bench from a
       random start state at three seeds.
     - ``make unit`` in run r8's own checks; ``make unit-selftest``

Review of the jam limit
-----------------------

The jam limit of release 1.2 was given, before the RTL went into the ECO, to a
reviewer who had no part in it, with the requirements, the specification and
the change alone. The reviewer worked the cases cycle by cycle and ran two
small simulations of the matcher, and found the cases below. The cases
worked and found correct were two directions' headers one cycle apart, a
rule that matches and loses or is not qualified, a write meeting a lowering,
a reset, the matcher's regional gate closing or forced shut with a lowering
pending, the local gate's enable, ``LIMIT`` at 0, and the hit counters and
trigger pulses.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 28
     - Jam limit, as first drawn: rule 0 armed with ``LIMIT`` 1 and a count
       of 5 hits every header. Software stops it with an ACTION write of
       ``LIMIT`` 1 and a count of 0 in the second compare cycle of a header
       that rule 0 wins on the old state. The hit is registered at the write,
       and in the next cycle it lowers the written count from 0 to 255, so
       the rule hits 255 more times.
     - high
     - Fixed: a flop per rule records an ACTION write, and a verdict judged
       in the cycle of the write no longer lowers the count. The
       specification and the interface state it.
     - the matcher unit bench's write sweep and stop write; the fault entry
       of the ECO's sign-off configuration, which brings the fault back
   * - 29
     - Jam limit: an ACTION read in the cycle of a lowering had no stated
       outcome, although the read and the lowering meet on one register.
     - medium
     - Fixed in the interface: the read returns the count before the
       lowering.
     - the matcher unit bench's read in the lowering cycle
   * - 30
     - Jam limit: "as in release 1.1" with ``LIMIT`` at 0 is not exact for
       the read-back, since bits 23:16 now read back as written, and a rule
       written with bit 11 set by software of release 1.1 is limited.
     - low
     - Fixed in the specification: the verdicts are as before, the count
       reads back as written, and older software writes both fields as 0.
     - the matcher unit bench's ``LIMIT`` at 0 checks
   * - 31
     - Jam limit: the matcher's header comment ran past the line width.
     - low
     - Fixed.
     - none needed

Review of the spent mark
------------------------

The request for the spent mark of release 1.3 had been reviewed before it was
filed, and three faults were fixed in it then (32 to 34 below). Before the RTL
went into the ECO, the change of the specification and the interface was
given to a reviewer who had no part in it, with the requirements, the
specification and the change alone. The reviewer worked the cases cycle by
cycle with a small model of what the documents state, and found the cases 35
to 44. The cases worked and found correct were the last verdict with the gate
open, a count of 2 with both directions' headers one cycle apart, a count of 1
with the header behind judged spent, two limited rules hit by one header, an
ACTION write in the hit cycle, a re-arm with no header behind, the gate shut
after the hit and reopened with counts of 1 and 2, ``LIMIT`` at 0 and an
arming with a count of 0, a VALUE or MASK write in the hit cycle, a core reset
in the hit cycle, a TRIG_SW write in the cycle of a mark, flushed and late last
verdicts, ``JAM_RULES`` of 5 to 16, and the spare count of the ECO.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 32
     - Spent mark, as first requested: the mark was formed from the count's
       lowering alone. With the matcher's gate forced shut in the cycle
       after a last verdict, the held hit keeps the lowering high, so the
       mark stays high for as long as the gate is shut.
     - high
     - Fixed in the request and the specification: the mark is formed from
       the live hit that gives line ``i``'s pulse, taken only in the cycle
       after an edge that the matcher's gate passed.
     - the matcher unit bench's stopped-clock case and the lane bench's
       forced-shut case (``+test=jam``)
   * - 33
     - Release 1.3's fault entries, as first requested, were built by the
       release 1.2 copy's targets, so a fault would have been tested on a
       copy without the mark's patch.
     - medium
     - Fixed: every fault entry of ``signoff/fcj_lane_eco2.toml`` builds the
       copy of both patches (``make eco2-source``) or patches that copy, and
       each fault patch applies before both patches.
     - the faults check of the ECO 2 configuration
   * - 34
     - Release 1.2's Liberty stood in views/, where release 1.3's views must
       go, so one of the two configurations' rebuilt checks would fail.
     - medium
     - Fixed: release 1.2's Liberty moved to views/release_1_2, and release
       1.2's configuration's rebuilt entries follow it.
     - the rebuilt checks of both ECO configurations
   * - 35
     - A TRIG_SW write of bit ``4+i`` that lands in the cycle of a verdict of
       rule ``i`` that is not its last puts lines ``i`` and ``4+i`` high
       together, which is exactly a mark, so the capture block sees the run
       end early.
     - high
     - Fixed in the specification and the interface: software that watches
       the marks leaves TRIG_SW bits 7:4 at 0 while a limited rule is armed.
       The RTL keeps the merge that the request asks for.
     - the lane bench's mark check against the model, which counts every
       pulse of lines 4 to 7; the fault entry that gives a mark with every
       verdict of a limited rule
   * - 36
     - With the gate shut after the hit, the access that reopens it could
       read the count before the lowering, or load a write that the lowering
       would then beat.
     - medium
     - Fixed in the specification: an access opens the gate at least one
       edge before its request reaches the matcher, so the lowering comes
       first.
     - the lane bench's forced-shut case, which reads the count after the
       access that reopens the gate
   * - 37
     - A gate shut with a header in its compare cycles: the outcome for the
       pulse, the mark and the hit counter was not stated.
     - medium
     - Fixed in the specification and the interface: the verdict comes after
       the next passed edge, and the hit counter counts it only if the
       statistics gate is open then.
     - none; stated behaviour of release 1.2's pipeline, not tested
   * - 38
     - A stop write racing the last verdict jams the frame, leaves the rule
       spent and gives no mark.
     - medium
     - Fixed in the specification: a run ended by an ACTION write gives no
       mark, and software tells the capture block.
     - the matcher unit bench's write sweep
   * - 39
     - A re-arm written in a last verdict's second compare cycle or hit
       cycle, with the other direction's header one cycle behind: which
       header takes the new count was not stated.
     - medium
     - Fixed in the specification and the interface, as the matcher's
       spent term gives it.
     - the matcher unit bench's write sweep
   * - 40
     - The live hit's qualifier was described as release 1.2's, but no
       section stated it; if it were new, it would need a register that a
       metal-only ECO can't place.
     - medium
     - Fixed in the specification (Idle control and clock gates): regions
       take a gated region's outputs only after a passed edge. The ECO's
       section says the mark adds no register.
     - the ECO's mapped patch, which uses release 1.2's nets alone
   * - 41
     - The trigger bus gives the capture block no direction, no timing of
       the mark against the frame, and no sign that a marked frame was
       flushed or passed as late.
     - medium
     - Fixed in the specification and the interface: the mark's cycle
       against the header's last block, no direction on the bus (arm one
       direction where it matters), and that a mark can belong to a flushed
       or late frame.
     - the lane bench's flushed and late last verdicts
   * - 42
     - "Core reset in the cycle of a last verdict" did not say which cycle.
     - low
     - Fixed: the cycle of the registered hit; a reset in the pulse cycle
       leaves that pulse and mark on the pins.
     - the matcher unit bench's reset case
   * - 43
     - Wording: the jam limit section said that trigger pulses are
       unchanged, and two rows named the wrong cycle.
     - low
     - Fixed.
     - none needed
   * - 44
     - The ECO's bound on rerouted nets had no figure.
     - low
     - Fixed in the ECO 2 configuration: at most 240 nets, twice the 119
       nets that the mapped patch touched before the last layouts (the
       final one touches 115).
     - the frozen check's figures

Defects of release 1.3
----------------------

A report on release 1.3 gave six defects of the stream path and the matcher,
each with input that the interface and the specification allow, and found
the reset synchronizers' flops on no scan chain. The rows continue the
numbering above. Each defect has a lane bench test that fails on release
1.3's RTL and passes on the repaired RTL, and the repairs were laid out
together in one new layout from RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 45
     - A receive reset of 24 ns or more with the link up counted an
       underflow: the flush waited for the reset to end, the rewrite stage
       held the cut frame open meanwhile, and no fill went into the FIFO.
     - minor
     - Fixed in the RTL and the specification: the flush starts as the
       buffer's core side enters reset, and the drop and STATUS bit 6 or 7
       last until the reset ends.
     - the rx_reset_link_up test, in the resets run
   * - 46
     - After an SOF,SOF block whose word-1 frame was discarded, or a frame
       whose EOF word is not an EOF, the stream counted as inside a frame
       until a later EOF: no fill was deleted or inserted, and after an abort
       the next intact frame was lost.
     - serious
     - Fixed in the RTL and the specification: every received SOF ends a
       frame left open; the lone SOF is sent as received, with no EOF added.
     - the lone_sof test, in the linkloss run
   * - 47
     - An ACTION write between a header's two compare cycles mixed the old
       word's enable and direction with the new word's action, so a frame
       could leave with its CRC inverted under neither word.
     - minor
     - Fixed in the RTL, the specification and the interface: every field
       of a verdict comes from one ACTION word.
     - the action_swap test, in the regs run
   * - 48
     - A frame that starts in the EOF block of a frame the lane aborted was
       lost, since the block counted as continuing the aborted frame.
     - serious
     - Fixed in the RTL and the specification: only the words ahead of the
       block's SOF are sent as IDLE, so the block leaves as [IDLE, SOF].
     - the eof_sof_abort test, in the linkloss run
   * - 49
     - A verdict held in the matcher while GATE_CTRL forced its gate shut
       landed on a later frame that had taken the same tag.
     - minor
     - Fixed in the RTL, the specification and the interface: the rewrite
       stage drops the next verdict of a tag that the matcher held when a
       new frame took it.
     - the held_verdict test, in the idle run
   * - 50
     - After a receive pause that held a corrupt-CRC block at the line's end,
       the read side restarted on a single entry and then ran the next frame
       dry, which it aborted.
     - serious
     - Fixed in the RTL and the specification: a single entry read after its
       wait is read alone, and the wait starts again.
     - the late run, without the fill that hid the case, and its
       corrupt-CRC pause phase
   * - 51
     - The 34 flops of the 17 reset synchronizers are on no scan chain, and
       the scan check traces scan cells only, so it could not see them.
     - eased
     - Listed as a miss, not repaired: the integration notes (Test), the
       specification and the README name the flops, and the stuck-at faults
       of the reset release paths are left to a test of their own.
     - none; a known miss

Defects of release 1.4
----------------------

A report on release 1.4 gave one defect of the held-verdict repair and one
sign-off item. The rows continue the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 52
     - A frame that took a held header's tag lost its own verdict when the
       gate opened as its header arrived: its header entered the holding
       register before the held verdict left the verdict register, so the
       matcher held the tag without a break, the mark outlived the held
       verdict and dropped the frame's own verdict too.
     - minor
     - Fixed in the RTL and the specification: the mark clears with the
       verdict it drops, or once the matcher no longer holds the tag.
     - the held_own_verdict test, in the regs run
   * - 53
     - The starting utilization is 55.0% against the plan's 53 +- 1.5%, and
       the project's cell-mix check fails, while the README called the
       design signed off.
     - eased
     - Listed: the cell mix stands in signoff/pending with its figure, and
       the README says that the design is not signed off while it fails.
     - the cell-mix check

Test gaps of release 1.5
------------------------

A report on release 1.5 gave a one-line fault that passed every test that CI
runs. The RTL decodes the register correctly and is not changed; the row
gives the test that catches the fault. The rows continue the numbering above.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 54
     - SCRATCH's write decode with its address term ORed in place of ANDed
       (``global_access_q && bus_write || (bus_addr == 12'h001)``) loads
       SCRATCH with the write data of a read of it, which the next read
       returns at the ports. The bench's reads carried 0 on ``reg_wdata`` and no test read SCRATCH
       twice without a write between, so no run failed.
     - minor
     - A test: read_wdata reads the global read-write registers (SCRATCH,
       GATE_CTRL, RATE_CTRL), each direction's DELAY and the first and the
       last rule's values, masks and ACTION twice with the complement of
       the written value on ``reg_wdata``, and TRIG_SW with every write
       data bit at 1. The fault is a fault entry of the sign-off
       (tests/faults/scratch_write_on_read.patch).
     - the read_wdata test, in the regs run; the sign-off's faults check
