Run r1: first synthesis and placement at 8 rules
================================================

The whole lane was synthesized at full size with ``JAM_RULES`` at the planned
8 and taken through the floorplan, power grid, placement and scan stitching,
to count cells before the rule count was set.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 67,187
   * - Registers
     - 20,029
   * - Cells after detailed placement (no taps or macros)
     - about 71,300
   * - Matcher, cells after placement
     - 15,198
   * - Each direction, cells after placement
     - 19,902 and 20,093
   * - Utilization at the floorplan and after placement
     - 53.2% and 55%
   * - Worst setup slack at placement, slow corner, ideal clocks
     - +62 ps (``core_clk``), no negative slack anywhere

The matcher costs about 1,800 cells a rule, twice the plan's estimate, and each
direction about 20,000 against 13,000. The placed count was 71,300 against
the planned 50,000, so ``JAM_RULES`` was set to 4, the lowest value in the
specification's range and the one nearest 50,000. The lane stays above the
planned size at any rule count, and the outline grows with it.

The worst core paths at placement ran from the idle control's gate flops into
the statistics counters' carry chain.
