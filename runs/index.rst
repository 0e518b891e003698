Runs
====

Each run that decided something has a record in this folder. Slack is the
worst over both modes and all corners, in ps, from extracted parasitics
where the run was routed and from placement estimates before that.
runs/signoff.csv holds the sign-off command's figures of the last recorded
run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Placed cells
     - Cell area (um2)
   * - r1 (8 rules)
     - detailed placement
     - +62
     - 0
     - not timed
     - not routed
     - not run
     - about 71,300
     - not recorded
   * - r2 (4 rules, 16-entry FIFO)
     - detailed placement
     - +0.2
     - 0
     - not timed
     - not routed
     - not run
     - 62,994
     - 15,675 (design area)
   * - r3 (first sign-off)
     - GDS, full sign-off
     - +77
     - 0
     - +2.6
     - 0
     - 0 beyond stock
     - 67,210
     - 11,477
   * - r4 (sign-off)
     - GDS, full sign-off
     - +87.5
     - 0
     - +2.0
     - 0
     - 0 beyond stock
     - 67,227
     - 11,484
   * - r5 (sign-off after the review)
     - GDS, full sign-off
     - +82.5
     - 0
     - +4.6
     - 0
     - 0 beyond stock
     - 67,460
     - 11,516
   * - r6 (closure and release 1.0)
     - GDS, full sign-off from a clean checkout
     - +32.1
     - 0
     - +0.3
     - 0
     - 0 beyond stock
     - 68,203
     - 11,690
   * - r7 (release 1.0 rebuilt, power breakdown)
     - GDS, full sign-off from a clean checkout
     - +32.1
     - 0
     - +0.3
     - 0
     - 0 beyond stock
     - 68,203
     - 11,690
   * - r8 (local clock gates, release 1.1)
     - GDS, full sign-off from a clean checkout
     - +28.1
     - 0
     - +5.6
     - 0
     - 0 beyond stock
     - 72,985
     - 12,141
   * - r9 (jam limit as an ECO, release 1.2)
     - ECO to GDS on release 1.1's database, full sign-off of both from a
       clean checkout
     - +27.5
     - 0
     - +5.6
     - 0
     - 0 beyond stock
     - 74,226
     - 12,288
   * - r10 (release 1.2 signed off)
     - ECO to GDS on release 1.1's database, with the spare flops on free
       leaves, full sign-off of both from clean checkouts and the release
       bars
     - +27.5
     - 0
     - +5.6
     - 0
     - 0 beyond stock
     - 74,227
     - 12,287
   * - r11 (release 1.3 candidate)
     - metal-only ECO on release 1.2's database (71 spares, no cell
       changed), signed off in the development build; releases 1.1 and 1.2
       signed off again from a clean clone
     - +27.5
     - 0
     - +5.6
     - 0
     - 0 beyond stock
     - 74,227
     - 12,287
   * - r12 (release 1.3 signed off)
     - the three databases rebuilt from clean checkouts (run r11's, byte
       for byte) and signed off under the release bars; release 1.3's
       record written
     - +27.5
     - 0
     - +5.6
     - 0
     - 0 beyond stock
     - 74,227
     - 12,287
   * - r13 (release 1.4)
     - the six repairs laid out from RTL with the spare stage, built from a
       clean checkout; the sign-off command passed with the record written,
       the cell-mix check failed
     - +21.2
     - 0
     - +4.5
     - 0
     - 0 beyond stock
     - 75,559
     - 12,448
   * - r14 (release 1.5)
     - the held-verdict mark's repair laid out from RTL, built from a clean
       checkout; the sign-off command passed with the record written, the
       cell-mix check failed
     - +41.3
     - 0
     - +5.0
     - 0
     - 0 beyond stock
     - 75,118
     - 12,408
   * - r15 (release 1.5's design, read_wdata test)
     - GDS and the sign-off in the workspace from an empty build folder,
       with the bench's read_wdata test and 13 fault entries; views and
       picture byte for byte release 1.5's; the sign-off command passed,
       the cell-mix check failed
     - +41.3
     - 0
     - +5.0
     - 0
     - 0 beyond stock
     - 75,118
     - 12,408

Records, one a run: r1, the first synthesis and placement, which set
``JAM_RULES``; r2, the deeper transmit FIFO and 4 rules; r3, the first routed
layout and full sign-off; r4, the first clean sign-off; r5, the sign-off after the review of the later
changes; r6, the sign-off after every open finding was fixed, in the frozen
outline, with the two failed starts that preceded it, and the release; r7,
release 1.0 rebuilt, with its workload power by unit, kind and register group;
r8, the local clock gates, the fixes of the release review and release 1.1,
with the layouts of the clock tree that failed on the way; r9, the jam limit
as a functional ECO on release 1.1's database with its spare cells, release
1.1's database signed off again under the release bars, with the ECO layouts
that failed on the way; r10, release 1.2 signed off, with the spare flops on
free leaves and the whole record of the ECO; r11, the spent mark as a
metal-only ECO on release 1.2's spare cells, with the layouts that failed on
the way; r12, release 1.3 signed off from clean checkouts; r13, release 1.4,
the six repairs of release 1.3's defects in a new layout from RTL, with the
attempts on the way; r14, release 1.5, the repair of the held-verdict mark in
a new layout from RTL, with the cell mix listed as open; r15, the sign-off
run again on release 1.5's design with the bench's read_wdata test and the
SCRATCH write-decode fault entry, the cell-mix check failing as in r14.

The bench sweep, every bench test over 50 and 100 random streams before and
after the fixes of review findings 15 to 22, has a record of its own (bench
sweep).
