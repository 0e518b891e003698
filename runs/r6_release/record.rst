Run r6: closure of the open faults, and release 1.0
===================================================

Run r6 signed off the level after every open finding of the design review was
fixed, each with its covering test. It ran ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit 7141975, with build/ a link to an empty folder,
so every stage from synthesis to GDS and every view was rebuilt. The sign-off
now also checks the die outline frozen at RTL freeze (``die_area_um2`` at most
29,720 um2), the delivered LEF and Liberty against the layout just built, and
ten deliberate test bugs that bring back the high-severity findings.

RTL changes after the freeze
----------------------------

Each change names its reason. The lane bench runs that cover them are in the
design review table.

* 218e9e5, finding 21: the corrupt-CRC action finds the CRC word by the blocks
  that follow it, so a receive gap of any length before the EOF block no
  longer sends the CRC plain. A block that waits for its EOF holds at the end
  of the line while no block is behind it.
* 52217a0, finding 22: 4-bit frame tags counted to 12 and a 12-entry verdict
  table, sized from the 12 frames a direction can have in flight.
* 69a8451, finding 18: the transmit FIFO's early close waits until fewer than 6
  entries are ahead, the bound that the crossing lags give.
* 154c6e1, finding 19: the pair after a link loss is dropped only when a
  stopped receive clock left a valid pair at the pins.
* 0210590, exact underflow counts: nothing is written into the transmit FIFO
  while the link is down, and the gate waits for the drain and its count.
* 2a31581, finding 23 (the bench sweep, resets at stream 53): the clear of the
  link activity flag by a receive reset no longer brings the link up.

Finding 15 was settled in the documents: the interface states the supported
ready pattern (at most 5 low edges of ``tx_clk`` in any 1,000), which the
specification derives, and the FIFO and its thresholds were kept.

Layout
------

The flow ran unchanged but for the ECO stage, which now repairs every path
below the flow's margins (10 ps setup, 5 ps hold). A first sign-off of this
RTL read a shift-mode input hold of -1.0 ps at FF (``rxb_data[67]`` into its
pin register) where the flow's own timing read +1.9 ps. The ECO then added
hold buffers on 226 nets and rerouted them; the flow's worst setup went
from +53.0 to +12.9 ps (a bounded-delay path from ``core_rst_n`` into a
transmit FIFO register in shift mode, through two of the new hold buffers)
and its worst hold from +4.2 to +5.2 ps.

.. image:: layout.png
   :width: 600

Sign-off
--------

The first whole run of this RTL failed the new outline goal: the fixes' cells
had made the floorplan script size a die of 30,638 um2 (213.30 x 143.64 um)
from the cell area. The floorplan now keeps the 508 rows and 3,810 sites of the
frozen outline, at 54.2% starting utilization. The second run, in that outline,
failed DRC on two markers of rule V0.M1.AUX.3, where the router's M1 access to
a pin of ``u_stats._08409_`` and of ``u_dir_b.u_tx_fifo._11655_`` met the
pin's V0 at a different width. The ECO stage now mirrors those two cells in
place and routes their nets again, which left the flow's slack as it was. The
third run, recorded here, is on commit 7141975: the same clean clone, with
every stage rerun from the floorplan and the committed views refreshed from it.

Sign-off lines (abridged)::

   PASS  rebuilt      4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    21 of 21 items passed
   PASS  slack        42 of 42 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       10 of 10 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcj_lane: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r5
     - r6
   * - Worst setup slack (ps)
     - +82.5
     - +32.1
   * - Worst hold slack (ps)
     - +4.6
     - +0.3
   * - Latency at D = 0 (ns)
     - 53.5
     - 53.5
   * - Mutants caught, all modules and control logic
     - 27 of 30 and 17 of 20
     - 26 of 30 and 19 of 20
   * - Coverage, lines and branches
     - 99.5% and 98.2%
     - 99.5% and 98.1%
   * - Faults caught
     - none listed
     - 10 of 10
   * - Synthesized cells
     - 58,303
     - 58,266
   * - Placed cells
     - 67,460
     - 68,203
   * - Die area (um2) and starting utilization
     - 29,719.3 and 53.7%
     - 29,719.3 and 54.2%
   * - Core insertion and skew through the gates, SS (ps)
     - 301.8 and 45.9
     - 312.5 and 43.6
   * - Receive and transmit skew, SS (ps)
     - 24.7
     - 17.4
   * - Gray-bus skew, SS (ps)
     - 36.6
     - 102.3
   * - Power at TT (mW)
     - 86.1
     - 86.7
   * - IR drop, VDD and VSS
     - 1.24% and 1.10%
     - 1.03% and 1.02%
   * - Idle standard-cell power ratio (estimate)
     - 7.9%
     - 7.7%
   * - DRC stock markers in the sampled windows
     - 28,942
     - 29,373

Worst paths at SS and FF (sign-off's timing, func and shift modes)::

   func   SS  setup  +72.6 ps  u_rate.g_port[1].scale_select_q[0] -> u_rate.g_port[1].sum_q[27]
   func   SS  hold   +24.3 ps  u_dir_a.u_rewrite.line_words_q[7][8] -> u_dir_a.u_rewrite.line_words_q[8][28]
   func   FF  setup  +312.3 ps u_trig.trig_out[6] -> trig_out[6]
   func   FF  hold    +0.3 ps  scan_in[11] -> u_dir_a.u_tx_fifo.memory[8][85]
   shift  SS  setup  +32.1 ps  tx_rst_n -> u_dir_a.u_tx_fifo.plain_q[5] (bounded delay of 1 ns)
   shift  SS  hold   +21.7 ps  rxa_data[60] -> u_dir_a.u_rx_eb.pin_data_q[60]
   shift  FF  setup  +489.1 ps tx_rst_n -> u_dir_a.u_tx_fifo.plain_q[7]
   shift  FF  hold    +0.3 ps  scan_in[11] -> u_dir_a.u_tx_fifo.memory[8][85]

The project's own checks after the sign-off::

   check_floorplan: build/fcj_lane/8_detail_place.def, 3381 checks passed, 0 failed
   XCHECK PASS
   scan_chains: fcj_lane has 18321 scan flops in 16 chains
   SCAN PASS
   FIGURE clock core_insertion_ps=312.5 core_skew_ps=43.6 io_skew_ps=17.4 gray_skew_ps=102.3 gray_buses=8
   FIGURE clock_fast core_insertion_ps=176.3 core_skew_ps=21.7 io_skew_ps=11.8 gray_skew_ps=43.0 gray_buses=8
   FIGURE cell_mix slvt_share_pct=0.0 start_utilization_pct=54.2 outline_ratio=1.485
   workload        58000    86.6937    48.5290    38.1647
   idle             4800    18.8978    15.9468     2.9510
   FIGURE idle_power_ratio_pct 7.7
   unit: all 9 benches passed

What went unchecked: the DRC deck ran on a sample of the die's windows, as
the sign-off command does, and its stock markers are not counted; the macros
are black boxes to DRC and LVS; their power is a model, so power, IR drop and
the idle ratio are estimates; the kit has no antenna rules. The worst hold
slack, +0.3 ps at FF on a scan input in both modes, is the thinnest margin
of the run.

Release run
-----------

``signoff run signoff/fcj_lane.toml --release`` then ran on the same build
with the recorded figures, with nothing open::

   PASS  faults       10 of 10 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS fcj_lane: 31 passed; not applicable: frozen, antenna, levels

Release 1.0 is declared from commit 7141975. The bench sweep at 6954532, whose
RTL and bench are those of the release, passed 1,200 of 1,200 runs (bench
sweep record).
