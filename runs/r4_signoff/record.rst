Run r4: sign-off
================

``make signoff`` on commit 34c5b92 (RTL of 2533c7d, unchanged since), with
the crossing schemes, the mean-arrival scan and shift budgets and the
testbench that catches 26 of 30 mutants. The sign-off command gave SIGNOFF
PASS, and the run was recorded (runs/signoff.csv).

.. image:: layout.png
   :width: 600

Direction A's six macros stand flush with the south edge and direction B's
with the north edge, in three pairs facing each other across their pin
channels. The shared units and the clock root fill the middle band.

Sign-off lines (abridged)::

   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    20 of 20 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       34 of 34 items passed
   PASS  sdc          26 of 26 items passed
   PASS  power        7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS fcj_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r3
     - r4
   * - Crossings without a scheme
     - 13,639
     - 0
   * - sdc items passed
     - 22 of 26
     - 26 of 26
   * - Mutants caught, all modules and control logic
     - not run (bench failing)
     - 26 of 30 and 17 of 20
   * - Worst setup slack (ps)
     - +77
     - +87.5
   * - Worst hold slack (ps)
     - +2.6
     - +2.0
   * - Placed cells
     - 67,210
     - 67,227
   * - IR drop, VDD and VSS
     - 1.24% and 1.41%
     - 1.20% and 1.31%

The project's own checks after the sign-off::

   XCHECK PASS (0 unknown in 2993 tx, 7043 core and 352 cfg samples)
   SCAN PASS (16 chains of 135 to 1,271 flops on the hand-off netlist)
   FIGURE clock core_insertion_ps=305.9 core_skew_ps=48.2 io_skew_ps=25.5 gray_skew_ps=78.6 gray_buses=8
   FIGURE cell_mix slvt_share_pct=0.0 start_utilization_pct=53.7 outline_ratio=1.485

What failed or went unchecked:

* The floorplan check failed on the routed database (4 chains broken, 2,573
  flops on no chain), because it traces chains flop to flop and the hold
  repair puts buffers into them. It judges the placed database, where it
  passes; the routed chains are judged by the scan shift simulation, which
  follows buffers and passed.
* The idle power ratio is 7.7% (2.91 mW of standard-cell power in the idle
  window against 37.58 mW over the workload, macros left out), an estimate
  because the SRAM power is a model::

     workload        58000    86.0895    48.5063    37.5832
     idle             4800    18.8562    15.9468     2.9094
     FIGURE idle_power_ratio_pct 7.7
* The DRC deck ran on 66 of the die's 330 windows, as the sign-off command
  samples it, and found 29,317 markers in rules that stock blocks break too.
* The macros have no layout in the kit, so DRC and LVS take them as black
  boxes, and their power is the Liberty model's and the specification's
  1.2 mW each, so power and IR drop are estimates.
* The kit has no antenna rules.
