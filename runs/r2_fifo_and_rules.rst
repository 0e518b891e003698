Run r2: 4 rules, 16-entry transmit FIFO, placement
==================================================

Two changes went in after r1. ``JAM_RULES`` went to 4, and the transmit FIFO
went from 8 to 16 entries of two blocks.

The FIFO change came from the testbench. The write side's view of the FIFO
level and the read side's view differ by about 8 blocks, one pointer
synchronization each way. With 8 entries (16 blocks), thresholds of 8 and 12
blocks let the read side run empty mid-frame, and the frames were aborted with
EOFa. Thresholds of 12 and 14 stopped that but let the write side overflow
(34 and 30 blocks dropped in the workload run). With 16 entries and thresholds
of 12 and 16 blocks the workload run passes with no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1 (8 rules, 8 entries)
     - r2 (4 rules, 16 entries)
   * - Synthesized cells
     - 67,187
     - 59,452
   * - Registers
     - 20,029
     - 18,157
   * - Cells after placement
     - about 71,300
     - 62,994
   * - Worst setup slack at placement (ps)
     - +62
     - +0.2
   * - Latency at D = 0 (ns)
     - 44.1
     - 48.8

Synthesis alone reported -215 ps on the header capture registers of the
rewrite stage (a 33- and 40-load enable). Placement repair closed it, but it is
the path to watch after the clock tree.
