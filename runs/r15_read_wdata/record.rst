Run r15: the sign-off of release 1.5's design with the read_wdata test
======================================================================

Run r15 ran the sign-off on the repository at commit b6eec56 in the
workspace, with build/ a link to an empty folder, so every stage ran from the
committed files::

   make signoff THREADS=8 SIGNOFF_CORES=12

The sign-off command gave SIGNOFF PASS (31 passed, the lock and the record
compared); the project's cell-mix check fails as in run r14, so the design
is not signed off, and the command exited with an error.

Since release 1.5 (commit e37b1c3) only the bench, its run list, the
sign-off's fault list and documents have changed; the RTL and every input of
the layout are release 1.5's. Synthesis, the layout and the hand-off views
were built again: the abstract and the three Liberty files came out byte for
byte the committed views of release 1.5, and the layout picture byte for byte
run r14's. The lock and the record (runs/signoff.csv, run r14's figures)
were compared; no record was written.

What changed
------------

A SCRATCH write decode with its address term ORed in place of ANDed
(``global_access_q && bus_write || (bus_addr == 12'h001)`` in
``fcj_regs``) loads SCRATCH with the write data of a read of it. Every read
of the bench drove 0 on ``reg_wdata``, or, in the resets test's first-cycle
reads, the data of the access before, and no test read SCRATCH twice without
a write between, so every run passed with that fault.

* The read_wdata test (703bdaf) runs behind held_own_verdict in the regs
  run. It writes SCRATCH, GATE_CTRL, RATE_CTRL, each direction's DELAY and
  the first and the last rule's values, masks and ACTION, and reads each
  twice with the complement of the written value on ``reg_wdata``; it reads
  TRIG_SW with every write data bit at 1 and expects 0 and no pulse on
  ``trig_out``. With the fault, built from a random start
  (``make lane-random-start`` with ``+test=read_wdata +seed=1``), it failed
  4 checks, the first "SCRATCH (0001): read 2 with write data 5a5aa5a5 gave
  5a5aa5a5, expected a5a55a5a"; on the RTL it passes. The regs run's other
  three tests print the same notes with and without it (the regs run from a
  random start at seed 1, compared line by line).
* The fault is the sign-off's 13th fault entry
  (tests/faults/scratch_write_on_read.patch, 4b564ec). In this run the
  faults check caught it by "bench:run/test=regs,action_swap,
  held_own_verdict,read_wdata,seed=1: BENCH FAIL, after: FAIL SCRATCH (0001):
  read 2 with write data 5a5aa5a5 gave 5a5aa5a5, expected a5a55a5a".

.. image:: layout.png
   :width: 600

Sign-off
--------

::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       13 of 13 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS fcj_lane: 31 passed; not applicable: frozen, antenna, levels

Its figures are run r14's: setup slack +41.3 ps (shift SS), hold slack
+5.0 ps (FF), 21.84 mW of standard-cell power at the workload (TT), 61,179
synthesized cells, 12,408 um2 of cell area, 590,932 um of wire, throughput
1000 blocks per 1,000 core cycles and latency 53.5 ns at D = 0. The bench
figures differ in two places: coverage is 99.4% of lines (1,234 of 1,241)
and 97.9% of branches (472 of 482, against 97.7% in run r14), and the faults
check caught 13 of 13. Mutants: 28 of 30 and 17 of 20, with run r14's five
survivors (21, 29, 98, 105, 106) and the verification plan's reasons.

Own checks
----------

The project's own checks ran after the sign-off on the same database, and
gave run r14's results:

.. list-table::
   :header-rows: 1

   * - Check
     - Run r15
   * - Floorplan of the placed layout (checks)
     - 3,381 passed
   * - Reset X-check
     - XCHECK PASS
   * - Scan shift through the 16 chains
     - SCAN PASS (18,635 flops, 92 of them spares)
   * - Clock report, SS: insertion, skew, receive and transmit skew, Gray skew
     - 328.5, 47.6, 25.1, 81.5 ps; every limit met
   * - Clock report, FF: insertion, skew
     - 190.0, 32.6 ps
   * - Cell mix: SLVT share, starting utilization, outline ratio
     - 0.0%, 55.0% (FAIL, plan 53 +- 1.5%), 1.485
   * - Idle standard-cell power against the workload (estimate)
     - 9.5% (2.08 of 21.84 mW)
   * - Unit testbenches
     - 9 of 9

``make signoff`` exits with an error, since the cell-mix check fails.

Not run or not judged
---------------------

* The cell-mix check fails (starting utilization 55.0% against the plan's
  53 +- 1.5%); it stands in signoff/pending, and the design is not signed
  off while it does.
* The read_wdata test does not read DIR_CTRL or STATS_CTRL with write data,
  and reads only the first and the last rule (verification plan).
