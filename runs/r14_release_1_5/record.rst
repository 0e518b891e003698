Run r14: release 1.5, the held-verdict mark repaired and laid out from RTL
==========================================================================

Run r14 built the repaired lane from RTL in a clean clone of commit 74d43f7,
with build/ a link to an empty folder::

   make handoff gds THREADS=8

The bench test, the views, signoff/pending and documents were committed after
that (9ebf2ef to dce562a); they change no input of the layout. The clone was
brought to dce562a and the sign-off ran there with the record written, with
the project's own checks after it::

   make signoff SIGNOFF_FLAGS=--record THREADS=8 SIGNOFF_CORES=12

Synthesis ran again there, since the design description's bench list had
changed, and wrote the same netlist, so no stage of the layout ran again. The
clone stands outside the project's folder, so its sign-off had no lock to
compare (N/A). The sign-off then ran on the same database in the workspace,
where the lock is compared, once at commit 77b041e and, with the clone's
record committed, again at commit e37b1c3, where the record is compared
too::

   signoff run signoff/fcj_lane.toml -j 6 --out build/fcj_lane/signoff_ws2

The repair
----------

Release 1.4's rewrite stage marked a tag that a new frame took while the
matcher still held it, so that the held verdict of the earlier frame would be
dropped, and kept the mark for as long as the matcher held the tag. When the
gate opened as the new frame's header arrived, that header entered the
matcher's holding register before the held verdict had left its verdict
register, the matcher held the tag without a break, and the mark dropped the
new frame's own verdict as well. The frame then left intact as late, while
its rule's hit counter and trigger line counted the verdict.

.. list-table::
   :header-rows: 1

   * - Defect
     - Repair (commit)
     - Test, and what it gives on release 1.4
   * - A frame that takes a held header's tag loses its own verdict when the
       gate opens as its header arrives
     - the mark clears with the verdict it drops, or once the matcher no
       longer holds the tag (74d43f7)
     - held_own_verdict, in the regs run (9ebf2ef): 9 of 40 victims in
       direction A and 4 of 30 in direction B had their own verdict 1 to 3
       core cycles behind the held one and left intact ("the victim frame of
       direction A had its own verdict (trig_out[1] at core cycle 51286, the
       trial frame's held verdict at 51284) and was not discarded"), 18
       checks failed; on the repair all 12 and 6 victims with their own
       verdict are discarded

Release 1.4's ``fcj_rewrite.sv`` was built with the rest of the current RTL
and the new bench, and run with the test alone from a random start
(``make lane-random-start``) and in the regs run from a zero start; both
failed as above, and both pass on the repair. The held_verdict test, whose
victims match no rule, passes on both.

The cell mix
------------

The starting utilization is 55.0% (15,522 of 28,219 um2 at the floorplan)
against the plan's 53 +- 1.5%, and the project's cell-mix check fails on it.
The outline is frozen, and the new synthesis gives 15,522 um2 against
release 1.4's 15,515. The item is listed in signoff/pending with its figure, and the
README says that the design is not signed off while the check fails. No
change of the synthesis or the RTL was made to bring the area down.

The layout
----------

The flow is release 1.4's. The repair changed one term of the rewrite stage's
mark; the synthesized design has 61,179 cells (61,280 in release 1.4) and
18,577 registers, and timing closed on the first layout:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, func SS (ps)
     - Hold, FF (ps)
     - Note
   * - Routed and extracted, before the ECO
     - +66.9
     - +1.3
     - no limit missed
   * - After the ECO
     - +66.8
     - +5.2
     - 557 nets rerouted, 0 limits missed, 0 router violations
   * - Sign-off, func SS / shift SS / hold FF
     - +76.1 / +41.3
     - +5.0
     - the worst setup is a shift-mode bounded path

Against release 1.4 (run r13) the new layout has 75,118 placed cells (75,559),
590,932 um of wire (605,379), 21.84 mW of standard-cell power at the workload
(22.05), a core clock insertion of 328.5 ps (318.6) and a skew of 47.6 ps
(45.1). The abstract is byte for byte release 1.4's. The three Liberty files
are new; the mean clock latencies at SS move by 0.6 to 22.8 ps (integration
notes, Changes in release 1.5).

.. image:: layout.png
   :width: 600

Attempts
--------

* The first sign-off in the workspace, at commit 77b041e, compared the
  figures with runs/signoff.csv as release 1.4 had left it, since the
  clone's record was not yet committed. It gave SIGNOFF FAIL with 30 checks
  passed: the record check found the setup slack (41.3 against 21.2 ps) and
  the wire length (590,932 against 605,379 um) outside its bounds around run
  r13's figures.
  Every other check passed, with the lock. The clone's record was committed
  (e37b1c3) and the sign-off run again.

Sign-off
--------

In the workspace at commit e37b1c3, on the clean clone's database:

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       34 of 34 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       12 of 12 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS fcj_lane: 31 passed; not applicable: frozen, antenna, levels

Every check of the sign-off command passed, the lock and the record
included. The clean clone's sign-off at dce562a, with the record written,
gave ``SIGNOFF PASS fcj_lane: 29 passed; not applicable: lock, frozen,
antenna, levels, record``; lock was not applicable there, since the clone has
no lock beside it. The figures of the two runs are the same.

Its figures: setup slack +41.3 ps (a shift-mode bounded path at SS; +76.1 ps
in mission mode at SS) and hold slack +5.0 ps (FF), 21.84 mW of standard-cell
power at the workload (TT), static IR drop 0.94%, clock slew 47.0 ps (TT),
61,179 synthesized cells, 75,118 placed cells, 12,408 um2 of cell area,
590,932 um of wire, 0 router violations, coverage 99.4% of lines and 97.7%
of branches, mutants 28 of 30 and 17 of 20 (survivors 21 and 29, and 98, 105
and 106, as in run r13, with the verification plan's reasons), faults 12 of
12, throughput 1000 blocks per 1,000 core cycles and latency 53.5 ns at
D = 0.

Own checks
----------

The clean clone's own checks ran on the database that the sign-off ran on:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5
     - Release 1.4 (r13)
   * - Floorplan of the placed layout (checks)
     - 3,381 passed
     - 3,381 passed
   * - Reset X-check
     - XCHECK PASS
     - XCHECK PASS
   * - Scan shift through the 16 chains
     - SCAN PASS (18,635 flops, 92 of them spares)
     - SCAN PASS (18,635 flops)
   * - Clock report, SS: insertion, skew, receive and transmit skew, Gray skew
     - 328.5, 47.6, 25.1, 81.5 ps
     - 318.6, 45.1, 24.3, 32.6 ps
   * - Clock report, FF: insertion, skew
     - 190.0, 32.6 ps
     - 189.1, 35.1 ps
   * - Cell mix: SLVT share, starting utilization, outline ratio
     - 0.0%, 55.0% (FAIL, plan 53 +- 1.5%), 1.485
     - 0.0%, 55.0% (FAIL), 1.485
   * - Idle standard-cell power against the workload (estimate)
     - 9.5% (2.08 of 21.84 mW)
     - 9.6% (2.12 of 22.05 mW)
   * - Unit testbenches
     - 9 of 9
     - 9 of 9

The view-check set every figure of the Liberty within its 1.0 ps of the
routed timing at SS, TT and FF, and its self-test refused the TT Liberty
against the SS routing with 1,261 figures more than 1.0 ps off.

Not run or not judged
---------------------

* The cell-mix check fails (above); it stands in signoff/pending, and
  release 1.5 is not signed off while it does.
* The 34 flops of the reset synchronizers are on no scan chain (a listed
  miss).
* The sign-off's antenna and levels checks are not applicable (the kit has
  no antenna rules; no macro is a hardened block).
* No run under the release bars was made: with an item open, the release
  bars cannot pass.
