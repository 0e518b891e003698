Run r13: release 1.4, six repairs laid out from RTL and run through the sign-off
================================================================================

Run r13 built the repaired lane from RTL in a clean clone of commit d0f4f1d,
with build/ a link to an empty folder, as one command::

   make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=8

Its database is byte for byte the development build's (``11_eco.def``
compared with ``cmp``), and its sign-off passed every check but the fault
entries, one of which no longer applied (Attempts). After the fixes of the
bench, two own checks and that fault entry, which change no input of the
layout, the sign-off ran again on the development build's database in the
workspace at commit e78f761, with the record written::

   signoff run signoff/fcj_lane.toml -j 12 --record --out build/fcj_lane/signoff

The RTL is release 1.3's, whose two patches of releases 1.2 and 1.3 (the jam
limit and the spent mark) are now folded into the sources, with six repairs
of defects found in release 1.3. Since release 1.3's base layers came from an
ECO on an ECO, the repairs went into one new layout from RTL rather than a
third ECO. The ECO configurations, make rules and patches stay in eco/ and
run at commit 9a3cb12.

The repairs
-----------

Each defect has a test of the lane bench that fails on release 1.3's RTL
(commit c009793) and passes on the repaired RTL. Release 1.3's RTL was built
once for the bench and run with every new test, from a random and from a zero
start.

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause
     - Repair (commit)
     - Test, and what it gives on release 1.3
   * - A receive reset with the link up counts an underflow
     - the flush waited for the buffer's core side to leave reset, so the
       rewrite stage held the cut frame open and no fill went in
     - the flush starts as the reset begins; drop and flushing state last
       until it ends (639bb48)
     - rx_reset_link_up, in the resets run: "rxA reset of 30.0 ns with the
       link up: direction A underflow counter rose by 1", 8 checks failed
   * - A lone SOF or a frame without an EOF leaves the stream open
     - the frame state of the stream as sent closed only on an EOF that was
       sent
     - every received SOF ends an open frame (2a5b85c)
     - lone_sof, in the linkloss run: "unexpected word K:95f5f5, nothing
       expected", 22 checks failed, among them no fill deleted in 24 us
   * - An ACTION write between the compare cycles mixes two rule words
     - enable and direction from the first compare cycle, action and N from
       the live registers in the second
     - the first cycle takes the written word's enable, direction and
       qualifier (64ad683)
     - action_swap, in the regs run: "frame leaves with its CRC word
       inverted ... though no verdict asks for a CRC corruption", 11 checks
   * - A frame in the EOF block of an aborted frame is lost
     - both FIFO sides replaced every block flagged as continuing
     - the stage marks the words from an SOF on, and only the words before
       it are blanked (2a5b85c)
     - eof_sof_abort, in the linkloss run: "19 expected words never sent",
       16 checks failed
   * - A held verdict lands on a later frame
     - the 4-bit tag came round while the matcher held the header
     - the rewrite stage drops the next verdict of a tag the matcher held
       when a new frame took it (64ad683)
     - held_verdict, in the idle run: "frame leaves with its EOF made
       EOFni ... no verdict asks for an invalidation", 8 checks failed
   * - The next frame is aborted after a pause behind a corrupt-CRC block
     - after a single-entry restart the read side took each entry at once
     - a single entry is read alone and the wait starts again (639bb48)
     - late: without the fill padding, "word K:95f5f5 where D:acbdb5ea was
       expected" at seed 2; its corrupt-CRC pause phase aborts 4 to 11
       frames per direction at seeds 1 to 3

The reset synchronizers' 34 flops stay on no scan chain, a miss that is now
listed in the integration notes (Test), the specification, the verification
plan and the README.


The layout
----------

The flow is release 1.1's, with two changes. A spare stage (``9_spares``)
between the clock tree and routing places the 736 spare cells of releases 1.2
and 1.3 by the same script and settings: 46 groups, each group's two scan
flops beside the driver of a free leaf of its region's tree and stitched into
the nearest chain. And the routing ECO checks and repairs slew, load and
fanout with the constants of ``test_mode`` and ``scan_en`` lifted (see
Attempts).

The repairs and the folded patches grew the synthesized design from 59,597
to 61,280 cells and 18,577 registers. Timing closed on the first layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func SS (ps)
     - Hold, FF (ps)
     - Note
   * - Routed and extracted, before the ECO
     - +84.1
     - +2.5
     - 31 slew limits missed with the constants lifted
   * - After the ECO
     - +84.0
     - +5.2
     - 544 nets rerouted, 0 limits missed, 0 router violations
   * - Sign-off, func SS / shift SS / hold FF
     - +92.6 / +21.2
     - +4.5
     - the worst setup is a shift-mode bounded path

Against release 1.3 (run r12) the new layout has 75,559 placed cells (74,227),
605,379 um of wire (604,310), 22.05 mW of standard-cell power at the workload
(21.68), a core clock insertion of 318.6 ps (334.7) and a skew of 45.1 ps
(57.7). The outline and the pin edges, layers and order are release 1.3's.
The 270 pins of direction B's band stand 0.192 um higher, because the band's
centre follows direction A's region, which grew with the repairs. So the
abstract is new, and the integration notes say so.

.. image:: layout.png
   :width: 600

Attempts
--------

* A sign-off of the electrical and physical checks on the development build
  failed ``electrical``: 31 pins over the 320 ps slew limit at SS, worst
  ``u_dir_a.u_delay_buf.g_capture[0].u_cg_capture.u_icg_copy3/SE`` at
  407 ps. All were loads of one net, a ``BUFx2`` repair buffer of
  ``test_mode`` driving 30 clock-gate test inputs over 50 by 65 um. Case
  analysis holds ``test_mode`` and ``scan_en`` constant in both modes, and the
  flow's session then reports no slew on their nets (0 violations with the
  constants, 31 without), while sign-off judges them. The routing ECO now
  lifts the constants for its electrical checks and repair (d0f4f1d). A first
  clean clone at 4d5b64d, started before the cause was known, was stopped.
* A clean clone of d0f4f1d ran ``make signoff SIGNOFF_FLAGS=--record`` with
  build/ an empty folder. It built the same database as the development
  build (``11_eco.def`` equal byte for byte) and the committed views
  (rebuilt passed), and its sign-off gave SIGNOFF FAIL with 28 checks passed:
  the fault entry of design review finding 3 no longer applied to the
  repaired ``fcj_dir.sv`` (``faults: 11 of 12 items passed``, one error).
  The patch was written again (fcaf104).
* The mutant draw of that sign-off left two survivors in the new logic and
  next to it: the select stage's term of the matcher's held tags (25) and the
  verdict bypass's tag compare stuck at 1 (23), whose written reason
  predated held verdicts. The held_verdict test gained trials that catch
  both, each made by hand in a copy of the RTL (560a32c).
* The same sign-off's mutant draw, run again by CI's checks on 560a32c,
  still left 23: the draw mutates direction B's rewrite stage alone, and
  the new trials ran in direction A. Thirty of the victim trials now run in
  direction B (e78f761); the mutant, made in direction B only, fails the
  idle run.
* The clean clone's idle power check stopped on the old fixed name of the
  idle run (``test=idle``), which is now ``test=idle,held_verdict,seed=1``.
  The check now takes the run that starts with the idle test from the
  design description (53c282f).
* The lock held a second limits file, the 1.2 GHz speed grade's, and the
  lock check in the workspace failed until it was copied to signoff/
  (2b4d87a). A sign-off of the development build started at 2b4d87a was
  stopped once the bench was to change again.

Sign-off
--------

In the workspace at commit e78f761, on the development build's database:

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       34 of 34 items passed
   PASS  faults       12 of 12 items passed
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcj_lane: 30 passed; not applicable: frozen, antenna, levels, record

Its figures: setup slack +21.2 ps (a shift-mode bounded path at SS; +92.6 ps
in mission mode at SS) and hold slack +4.5 ps (FF), 22.05 mW of standard-cell
power at the workload (TT), static IR drop 0.90%, clock slew 48.4 ps (TT),
61,280 synthesized cells, 75,559 placed cells, 12,448 um2 of cell area,
605,379 um of wire, 0 router violations, coverage 99.4% of lines and 97.7%
of branches, mutants 28 of 30 and 17 of 20 (survivors 21 and 29, and 98, 105
and 106, with the verification plan's reasons), faults 12 of 12, throughput
1000 blocks per 1,000 core cycles and latency 53.5 ns at D = 0. The clean
clone's sign-off at d0f4f1d gave the same physical figures.

Own checks
----------

The clean clone's own checks ran on the database that the sign-off ran on:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4
     - Release 1.3 (r12)
   * - Floorplan of the placed layout (checks)
     - 3,381 passed
     - 3,381 passed
   * - Reset X-check
     - XCHECK PASS
     - XCHECK PASS
   * - Scan shift through the 16 chains
     - SCAN PASS (18,635 flops, 92 of them spares)
     - SCAN PASS (18,459 flops)
   * - Clock report, SS: insertion, skew, receive and transmit skew, Gray skew
     - 318.6, 45.1, 24.3, 32.6 ps
     - 334.7, 57.7, 28.8, 93.3 ps
   * - Clock report, FF: insertion, skew
     - 189.1, 35.1 ps
     - 186.2, 27.8 ps
   * - Cell mix: SLVT share, starting utilization, outline ratio
     - 0.0%, 55.0% (FAIL, plan 53 +- 1.5%), 1.485
     - 0.0%, 54.5%, 1.485
   * - Idle standard-cell power against the workload (estimate)
     - 9.6% (2.12 of 22.05 mW)
     - 9.8% (2.12 of 21.68 mW)
   * - Unit testbenches
     - 9 of 9
     - 9 of 9 (patched copy)

The idle power check stopped in the clean clone on the old name of the idle
run; after its fix it ran on the development build (the same database) at
commit 53c282f.

The view-check on the development build's views set every figure of the
Liberty within 0.8 ps of the routed timing at SS, 0.6 ps at TT and 0.4 ps at
FF, and its self-test refused the TT Liberty against the SS routing with
1,246 figures more than 1.0 ps off.

Not run or not judged
---------------------

* The starting utilization is 55.0% against the plan's 53 +- 1.5%, so the
  cell-mix check fails on it. The outline is frozen, and the folded jam
  limit and spent mark and the repairs add about 1% of cell area to
  release 1.1's 54.5%. The layout routes with no violation and meets timing.
  The check and its plan figure stay as they are, and the miss is listed in
  the README.
* The 34 flops of the reset synchronizers are on no scan chain (a listed
  miss).
* The sign-off's antenna and levels checks are not applicable (the kit has
  no antenna rules; no macro is a hardened block).
* No run under the release bars was made, so release 1.4's record has not
  been compared by a release run. With the cell-mix check failing, release
  1.4 is not signed off.
