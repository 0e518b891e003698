Run r5: sign-off after the review of the later changes
======================================================

The review of the changes made after the plan's reviews (design review,
findings 14 to 19) found two high-severity faults, and the directed reset case
written for one of them found a third (finding 20). The RTL was changed after
the freeze for these three, each for a review finding or a failing test:

* Finding 14: the clock compensation inserts fill below 15 blocks and deletes
  above 19 (was 12 and 16), so the read side of the transmit FIFO keeps at
  least 2 entries.
* Finding 17: a direction's clock gate opens while a carried reset of its
  receive buffer or transmit FIFO is asserted, so a reset reaches a region
  that is shut in idle.
* Finding 20: the core side of the elastic buffer stays in reset until the
  receive side is out of its own, so a receive reset with its clock stopped
  leaves no stale pair.

``make signoff`` then ran, and exited 0 with every own check passed, on branch commit 88c591a, whose RTL is that of
4bf4acb, and gave SIGNOFF PASS. The run was recorded (runs/signoff.csv).

.. image:: layout.png
   :width: 600

Sign-off lines (abridged)::

   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    21 of 21 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS fcj_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first start of this run failed crossings (19 of 20): the new synchronizer
of the receive side's release had no entry. The entry was added and the whole
run started again; the figures below are from that second start.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r4
     - r5
   * - Worst setup slack (ps)
     - +87.5
     - +82.5
   * - Worst hold slack (ps)
     - +2.0
     - +4.6
   * - Latency at D = 0 (ns)
     - 48.8
     - 53.5
   * - Mutants caught, all modules and control logic
     - 26 of 30 and 17 of 20
     - 27 of 30 and 17 of 20
   * - Placed cells
     - 67,227
     - 67,460
   * - Core insertion and skew through the gates (ps)
     - 305.9 and 48.2
     - 301.8 and 45.9
   * - Gray-bus skew (ps)
     - 78.6
     - 36.6
   * - IR drop, VDD and VSS
     - 1.20% and 1.31%
     - 1.24% and 1.10%

The project's own checks after the sign-off::

   check_floorplan: build/fcj_lane/8_detail_place.def, 3381 checks passed, 0 failed
   XCHECK PASS
   SCAN PASS
   FIGURE clock core_insertion_ps=301.8 core_skew_ps=45.9 io_skew_ps=24.7 gray_skew_ps=36.6 gray_buses=8
   FIGURE cell_mix slvt_share_pct=0.0 start_utilization_pct=53.7 outline_ratio=1.485
   workload        58000    86.0976    48.5209    37.5767
   idle             4800    18.9282    15.9468     2.9814
   FIGURE idle_power_ratio_pct 7.9

What went unchecked: the DRC deck ran on a sample of the die's windows and
found 28,942 markers in rules that stock blocks break too; the macros are
black boxes to DRC and LVS; their power is a model, so power, IR drop and
the idle ratio are estimates; the kit has no antenna rules. Review findings
15, 18 and 19 are open.
