Run r7: where the workload power of release 1.0 goes
=====================================================

Before any change for release 1.1 we rebuilt release 1.0 and broke its
workload power down by unit, by kind and by register group. ``make signoff``
ran on a clean checkout of commit 73bbef9 (the release 1.0 tree) with build/
a link to an empty folder. It reproduced run r6: SIGNOFF PASS, 30 checks
passed, with the same figures (setup +32.1 ps, hold +0.3 ps, 68,203 placed
cells, power 86.69 mW at TT). The lock check had nothing to compare in that
folder and was not applicable there.

How the table is made
---------------------

The sign-off's power check writes the power of every instance
(``power/instances.tsv``) for the workload window, 4,743 to 62,743 ns of the
run ``+test=workload``. ``make power-table`` reads that table with the final
netlist and sorts each instance into a unit and a kind:

* clock tree buffers and gates are the cells that the netlist's clock network
  passes through, from each clock port to the register clock pins;
* a repair or hold buffer outside any unit is counted in the unit of the cells
  it drives;
* a register's dynamic power is split into its clock's share and its data's.
  The register groups that never load in the workload (the rule value and mask
  registers, the statistics high parts, the read region registers) burn only
  clock power, which gives 1.91 uW per fJ of Liberty CLK energy and per GHz.
  Every other register gets that power at its own clock's rate, and the rest
  of its power is counted as data. This split is an estimate.

``make load-rates`` runs the same workload on the RTL with counters bound into
the testbench (``scripts/load_rates.sv``, which the locked testbench does not
see). For each register group it counts, in the same window, the clock edges
and the words whose value changed, and it counts the edges at every clock gate.
A load that leaves a value unchanged is not seen, so the rates are lower
bounds of what a gate must pass.

The tables
----------

Standard cells take 38.16 mW and the macros 48.53 mW (a model estimate, not
part of the target). Registers clocked at their full rate take 20.1 mW whether
they load or not, and the clock tree 10.1 mW, so 79% of the standard-cell
power is the clock. Register data, combinational logic and leakage together
are 8.0 mW.

.. include:: power_table.rst

The load rates of every measured group are in ``load_rates.tsv``. The groups
that load in fewer than a third of their cycles hold 12,020 flops:

.. list-table:: Register groups that load rarely, both directions together
   :header-rows: 1

   * - Group
     - Flops
     - Loads per word and cycle
     - Power (mW)
   * - transmit FIFO entries
     - 4,320
     - 2.4 to 2.5%
     - 5.17
   * - jam rule value and mask
     - 1,536
     - none
     - 1.92
   * - statistics low parts, high parts and hit counters
     - 1,504
     - 0 to 0.3%
     - 1.87
   * - receive buffer entries (receive clock)
     - 2,128
     - 12.5%
     - 1.14
   * - delay buffer write data, read capture and packing
     - 1,088
     - 27 to 28%
     - 1.40
   * - matcher header hold and select registers
     - 576
     - 2 to 6%
     - 0.69
   * - rewrite header capture, last fill copy and verdict table
     - 732
     - 0.1 to 11%
     - 0.88
   * - transmit FIFO half pair
     - 136
     - 31 to 36%
     - 0.18

Together they take 13.3 mW, nearly all of it their clocks', and the tree below them
a share of the 10.1 mW. The delay line of the rewrite stage (1,584 flops),
the descrambler, decoder and pin registers load in 65 to 100% of their cycles
and are left as they are. The specification's power section takes the plan
from here.

What was not measured: the power of the macros rests on their Liberty model
and the specification's 1.2 mW each. The split of a register's power between
clock and data is the estimate described above. Glitch power is left out, as
the sign-off's power check says.
