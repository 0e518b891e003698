Clocking note
=============

This note gives the clock structure of ``fcj_lane`` as built, with the
latency and skew measured on the routed database of run r5 (extracted
parasitics, slow corner, late arrivals, insertion counted from the clock
port). The figures come from ``make clock-report``.

Core clock
----------

``core_clk`` enters at the centre of the south edge. A planned trunk on M6 and
M7, with a wide non-default rule, takes it to a root at the die centre. There
it feeds four regional clock gates and one ungated branch. Each gate's enable
comes from a flop of the idle control placed beside the gate, with no logic
between. The SRAM clock pins are clocked from their direction's leaf tree, at
the level of the flops around them.

.. list-table:: Core clock at each gate (r5, slow corner)
   :header-rows: 1

   * - Branch
     - Sinks
     - Latest (ps)
     - Earliest (ps)
     - Skew (ps)
   * - ``u_cg_dir_a`` (direction A, 6 SRAM clock pins)
     - 5,059
     - 301.8
     - 256.0
     - 45.9
   * - ``u_cg_dir_b`` (direction B, 6 SRAM clock pins)
     - 5,059
     - 296.2
     - 272.5
     - 23.7
   * - ``u_cg_match``
     - 2,313
     - 287.0
     - 279.1
     - 7.9
   * - ``u_cg_stats``
     - 1,594
     - 285.7
     - 280.7
     - 5.0
   * - Ungated branch
     - 731
     - 274.6
     - 258.6
     - 16.0
   * - All gated branches
     - 14,025
     - 301.8
     - 256.0
     - 45.9

The limits are 350 ps of insertion through the gates and 80 ps of skew.

Other clocks
------------

.. list-table:: Receive and transmit trees (r5, slow corner)
   :header-rows: 1

   * - Clock
     - Sinks
     - Latest (ps)
     - Earliest (ps)
     - Skew (ps)
   * - ``rxa_clk`` (south-west)
     - 1,275
     - 183.5
     - 159.4
     - 24.1
   * - ``rxb_clk`` (north-east)
     - 1,275
     - 136.9
     - 112.2
     - 24.7
   * - ``tx_clk`` (south-east and north-west branches)
     - 736
     - 219.0
     - 204.7
     - 14.3

The limit is 80 ps of skew. ``cfg_clk`` drives the register port alone and is
held to the sign-off command's port skew rule.

Gray pointer buses
------------------

The eight Gray pointer buses (the read and write pointers of both receive
buffers and both transmit FIFOs) arrive at their first synchronizer stage
within 36.6 ps of each other, bit to bit, against the limit of 500 ps. The
worst is direction B's transmit read pointer.

Integration
-----------

The trigger bus and register port are timed against the mean clock arrival at
their port registers (258 ps for ``core_clk`` and 109 ps for ``cfg_clk`` at the
slow corner). The chip must balance the far ends of those interfaces to that
arrival.
