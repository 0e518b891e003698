Run r12: release 1.3 signed off from a clean checkout
=====================================================

Run r12 built release 1.1's database, release 1.2's ECO on it and release
1.3's metal-only ECO on that from a clean clone of commit 7ec821a, with
build/ a link to an empty folder, and signed each off with its own
configuration under the release bars, as one command::

   make signoff SIGNOFF_FLAGS=--release

A second clean clone of the same commit, with build/ a link to another empty
folder, built the three databases again (``make eco2-handoff eco2-gds``,
beside the first clone's build) and then ran ``make eco2-signoff
SIGNOFF_FLAGS=--record``, which signed off release 1.3's database with the
record written, once release 1.2's sign-off in the first clone had ended. Run
r11 (its record) holds the ECO itself: the mapped patch, the spares and their
nets, each failed layout on the way, the worst paths and the comparison with
run r10. This run changes nothing of it; it is the release's sign-off.

Attempts before the run
-----------------------

The first clone first ran ``make signoff`` with ``SIGNOFF_FLAGS=--record``
and was stopped in synthesis, to give the sign-off both flags in one run. With
``--record --release`` the sign-off command refused to start each
configuration (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), after the three databases had been
built. That build was thrown away: build/ was emptied and the run above
started again from nothing. So the release runs compare the committed record
(release 1.1's and release 1.2's from runs r10 and r11, release 1.3's from run
r11's development build), and the record of release 1.3 is written in the
second clone's run of its own.

The databases
-------------

Both clones' builds gave final databases byte for byte equal to those of run
r11's development build: release 1.1's ``11_eco.def``, release 1.2's
``3_repair.def`` and release 1.3's ``3_splice.def`` (compared with ``cmp``).
The three Liberty files that the ECO 2 build wrote equal the ones committed in
views/, and the layout picture equals run r11's (the one here is this run's).
So the views, the integration notes and the spare table, which come from run
r11's database, describe the released database. The clocking note's tables
were written again from this run's clock reports (``make -f scripts/checks.mk
clock-doc``), and only their source line changed.

The databases were built in 24 minutes, release 1.1's and release 1.2's
sign-offs with their own checks took 63 and 66 minutes side by side, and
release 1.3's, which starts when release 1.1's ends, 78 minutes, beside the
second clone's sign-off: 2 hours 47 minutes in all (``time`` gave 166 minutes
54 seconds of wall time, 731 minutes of user time).

Verdicts
--------

Under the release bars, each with its recorded figures compared:

::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fcj_lane: 30 passed; not applicable: lock, frozen, antenna, levels
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fcj_lane_eco1: 31 passed; not applicable: lock, antenna, levels
   PASS  frozen       6 of 6 items passed, 155 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       12 of 12 items passed, 935 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fcj_lane_eco2: 31 passed; not applicable: lock, antenna, levels

Release 1.3's frozen figures, against release 1.2's final database with
placement, pins, pin order, outline, clock tree and base layers kept and
nothing excepted (goals at most 0, 0, 0, 0 and 240)::

   cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=115

The lock check reads not applicable because the clones stood outside the
project's workspace, beside no locked files. In the workspace, on the same
commit, ``signoff lock`` gave ``LOCK PASS`` and ``signoff run
signoff/NAME.toml --only lock`` passed for each of the three configurations
(a partial run each, with its own output folder).

The second clone's ``make eco2-signoff SIGNOFF_FLAGS=--record``:

::

   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcj_lane_eco2: 30 passed; not applicable: lock, antenna, levels, record

Every own check passed there too (floorplan, reset X-check, scan shift, clock
report with 334.7 ps insertion and 57.7 ps skew, cell mix, idle power 9.8%,
the 9 unit benches), in 81 minutes for the sign-off and its checks.
The runs/signoff.csv that it wrote is byte for byte the committed one (run
r11's figures of release 1.3, and release 1.1's and release 1.2's rows
untouched), so no figure of the record changed and the file is not committed
again.

Own checks
----------

Every own check passed on each of the three databases in the release run:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Floorplan of the start (checks)
     - 3,381 passed
     - 3,381 passed
     - 3,381 passed
   * - Reset X-check
     - XCHECK PASS
     - XCHECK PASS
     - XCHECK PASS
   * - Scan shift through the 16 chains
     - SCAN PASS (18,327 flops)
     - SCAN PASS (18,459 flops)
     - SCAN PASS (18,459 flops)
   * - Clock report, SS: insertion, skew, receive and transmit skew, Gray skew
     - 334.8, 54.5, 28.8, 92.4 ps
     - 334.7, 57.8, 28.8, 93.3 ps
     - 334.7, 57.7, 28.8, 93.3 ps
   * - Clock report, FF: insertion, skew
     - 186.4, 27.9 ps
     - 186.2, 27.8 ps
     - 186.2, 27.8 ps
   * - Cell mix: SLVT share, starting utilization, outline ratio
     - 0.0%, 54.5%, 1.485
     - 0.0%, 54.5%, 1.485
     - 0.0%, 54.5%, 1.485
   * - Idle standard-cell power against the workload (estimate)
     - 9.8% (2.11 of 21.49 mW)
     - 9.8% (2.12 of 21.67 mW)
     - 9.8% (2.12 of 21.68 mW)
   * - Unit testbenches
     - 9 of 9
     - 9 of 9 (patched copy)
     - 9 of 9 (patched copy)

Figures
-------

Release 1.3's main figures in this run, all equal to run r11's: setup slack
+27.5 ps and hold slack +5.6 ps (extracted, 5% OCV, both modes, SS, TT and
FF), 21.68 mW of standard-cell power at the workload (TT), static IR drop
0.90%, 59,597 synthesized cells, 12,287 um2 of cell area, 604,310 um of wire,
coverage 99.3% of lines and 97.7% of branches, and the 12 fault entries
caught. Release 1.1's and release 1.2's are run r10's.

Not run or not judged
---------------------

* The sign-off's antenna and levels checks are not applicable to this design
  (the kit has no antenna rules; no macro is a hardened block), and its lock
  check is read in the workspace only, as above.
* ``make view-check`` and ``make view-check-selftest`` did not run in this
  run; they ran on run r11's database, which this run's equals.
