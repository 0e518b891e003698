Run r3: first full pass and sign-off
====================================

The first layout from the clock tree through routing, the ECO stage and the
GDS, with the full sign-off run on it (layout of commit 2e09092, with the
testbench of that time).

.. image:: layout.png
   :width: 600

The core clock runs from its south pin as a trunk to the die centre, where
the four regional gates and their enable flops are placed. The SRAM clock pins
are taken off the tree builder and hung on their direction's leaf tree after
it, so they are clocked with the flops around them.

Sign-off lines (abridged)::

   PASS  gatesim      24 of 24 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   FAIL  crossings    1 of 2 items passed
           unlisted/func : 13639 crossings with no [[crossing]] entry
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       34 of 34 items passed
   FAIL  sdc          22 of 26 items passed
           input_delay/func : scan_in[0] ... against the mean clock arrival at SS
           input_delay/shift : rxa_cw, rxa_data[0] ... no [[timing.port]] gives input_ns
   PASS  ir           2 of 2 items passed
   ERROR record       runs/signoff.csv has no row for fcj_lane

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Placed cells
     - 67,210
   * - Utilization
     - 57.3%
   * - Worst setup slack (both modes, SS, TT, FF)
     - +77 ps
   * - Worst hold slack
     - +2.6 ps (FF)
   * - Core clock latency at the port registers (SS) and skew
     - 256 ps and 31 ps
   * - Clock pin slew at TT
     - 50.8 ps (limit 60)
   * - Router violations, DRC violations beyond stock
     - 0 and 0
   * - IR drop, VDD and VSS
     - 1.24% and 1.41%
   * - Power on the workload (TT), of which macros
     - 86.0 mW and 48.5 mW

Cause and fix of each miss:

* Crossings had no ``[[crossing]]`` entries yet. They were written from the
  sign-off command's own draft, each with the scheme and reason of the
  specification's list (synchronizers, reset bridges, and held or FIFO data
  qualified by a synchronized pointer or handshake).
* The scan port delays were referred to the clock, not to the mean arrival at
  the port registers, and shift mode had no receive or transmit budget. The
  SDC now refers scan ports to the mean arrival, and shift mode refers the
  receive and transmit ports to it too, with their own budgets in the
  configuration.
* The bench failed three runs. The testbench was being changed while this run
  read it, and the underflow bounds that had just been added were too tight
  for sign-off's seed. The runs were redone on the next testbench.
* The record had no row yet.
