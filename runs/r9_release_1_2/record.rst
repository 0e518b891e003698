Run r9: the jam limit as a functional ECO, and release 1.2
==========================================================

Run r9 built release 1.1's database and the ECO on it from a clean clone, with
build/ a link to an empty folder, and ran the sign-off and the own checks of
both. Release 1.1's half ran
``make signoff-database SIGNOFF_FLAGS=--release`` from a clean clone of
commit a7f1830. The ECO's half ran ``make eco1-signoff SIGNOFF_FLAGS=--record``
in the same clone once it was moved to commit 8fdfc53, whose changes from
a7f1830 touch only the ECO's patch and repair stages, its sign-off
configuration and documents; make rebuilt none of release 1.1's stages for
it.

The change
----------

The jam limit adds ``LIMIT`` (bit 11) and ``JAM_COUNT`` (bits 23:16) to each
rule's ACTION register (specification, Jam limit). It was put to a reviewer
before the RTL went into the ECO, and the review's high finding, a verdict
judged in the cycle of an ACTION write that wrapped a written count of 0 to
255, changed the RTL before the ECO (design review, rows 28 to 31). The patch
in eco/ holds the RTL change of ``fcj_jam_match.sv``, the reference model's
limit, a phase of the lane bench's jam run and the matcher unit bench's cycle
by cycle checks.

The cones
---------

Synthesis of the patched copy gave 60,076 cells and 18,401 registers, against
release 1.1's 59,895 and 18,361. ``scripts/eco_cones.py`` cut both netlists at
their registers, clock gates and macros and swept a miter of the two cuts:
of 19,534 endpoints present in both, 32 are changed, and 40 registers are new
(``limit_q`` and ``jam_count_q`` of the four rules, and ``action_written_q``).

.. list-table::
   :header-rows: 1

   * - Changed endpoints
     - Count
   * - Read data ``u_match.bus_rdata`` bits 11 and 16 to 23 (ACTION's new
       fields)
     - 9
   * - Verdict registers of both directions (hit, action, count)
     - 16
   * - ``hit_valid`` and ``hit_rule`` bits 0 and 1
     - 3
   * - Enables of the four rules' mask and action gates, each with its
       copies in the tree (92 pins in all)
     - 4

The cones behind them hold 638 gates and 678 nets (158 OA332, 124
inverters, 61 OR2, 55 AND2 and 240 others), mostly the read multiplexer of
ACTION's new bits over the four rules and the priority tree with the spent
rules masked. 261 gates of the old cones drove nothing once the new ones were
in and were swept, with 261 nets: 240 gates of the matcher, the four mask
gates' old enable gates and 17 buffers of release 1.1's repair on those cones. The patch stage
changed the pins of 2,011 nets, and the repair added 134 cells (hold buffers
and setup buffers at the ECO's own endpoints) on 268 nets.

Frozen figures
--------------

Sign-off's frozen check compared the ECO's final layout with release 1.1's
final database. Placement, pins, pin order, outline and clock tree are kept;
the exceptions are the 261 swept cells and the 132 new sinks of the tree (92
spare flops and 40 new registers), each listed with its reason in the
configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r9
     - Goal
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``cells_added``
     - 1,502 (678 of the patch, 690 spares, 134 of the repair)
     - at most 2,400
   * - ``cells_removed``
     - 261
     - at most 300
   * - ``cells_resized``
     - 0
     - not bounded
   * - ``nets_rerouted``
     - 3,518
     - at most 5,000

::

   PASS  frozen       6 of 6 items passed, 180 s
           note: placement: frozen.except allows 261 changes
           note: clock_tree: frozen.except allows 132 changes
   PASS  goals        8 of 8 items passed, 0 s

Layouts that failed on the way
------------------------------

Each was built on release 1.1's database from the same patch, in a build
folder of its own, and judged by the stage reports and by sign-off's checks
of the frozen start, timing, electrical limits, parasitics and equivalence.

* Changed endpoints by a formal check per endpoint. The first cut of the two
  netlists went to Yosys's equivalence commands, one SAT call per endpoint,
  and had not finished 19,534 endpoints after 25 minutes. A miter of the two
  cuts, swept by ABC, takes about two minutes. Without ``dc2`` ahead of
  ``fraig`` it left the delay buffers' parity registers unproved, since it
  could not sweep their parity trees, and their cones would have been copied
  for nothing.
* Repair and routes in one stage on global-route estimates. The repair timed
  every path on estimated wires, chased paths of the start design that it
  could not mend with their cells held, and added 2,048 cells, 1,540 of them
  hold buffers. The hold misses came from the stitching: a spare or new flop
  went in front of the nearest chained flop, often on another leaf, where the
  clock arrives tens of ps apart. New flops now go in front of a flop on their
  own leaf, the changed nets are routed first, and the repair works on the
  extracted layout.
* Repair on the extracted layout. Setup stayed at -154.7 ps, on the read data
  of ACTION's new bits: once the repair changed a cell it timed the wires by
  its estimates, which read held paths of the start design up to 60 ps short,
  and it took every step back. Setup is now repaired at the ECO's 72
  endpoints, with the other endpoints cut for that repair only.
* Sign-off of that layout (timing, electrical, parasitics, frozen). The
  repair's ``repair_design`` had buffered the long net of the ``core_rst_n``
  port on estimated wires, which slowed a shift-mode path of the start design
  by 80 ps (-54.9 ps); 148 nets had partial parasitics, because the new
  flops' names had unescaped brackets, which the views spell otherwise; a
  scan path into ``hit_rule[1]`` missed hold by 0.9 ps, since its leaf took
  new flops and the repair held its net; and 66 scan enable pins were over
  the 0.32 ns slew limit (0.383 ns), where spare flops on the statistics'
  ungated leaves had joined a scan enable net 40 um away. The repair now holds
  every net that the patch left alone except for hold, new names keep the
  database's escaped brackets, and each spare flop takes the leaf of the
  nearest chained flop of its region.
* A buffer for each spare group's scan enable. The router then left five
  violations in the matcher, and routing again every net within 2, 4 and 8 um
  of them cleared them only by taking 46,601 nets off. Rerouting now stops at
  2 um, and no buffer is added: each spare flop takes the scan enable net
  whose driver is nearest, since the net of its chain neighbour could start
  86 um away (two pins were still 6 ps over the limit with it).
* Two start cells moved by one site. The repair nudges cells while it makes
  room for a buffer; they are now put back, and every cell of the ECO is
  legalized around them, since a start cell put back can stand where the
  repair had pushed a new one.
* The four mask gates' new enable reached only the original gate cell: its
  copies from the clock tree stage are named with the database's escaped
  brackets, which the search missed, so the copies kept the old enable and
  a jam count on their leaves could not fall. The patch report gave 32
  reconnected pins for 32 endpoints, where the gates' copies make 92. The
  search now uses the escaped name and the stage stops on a gate without
  copies; sign-off's equivalence check passed on the layout that followed.

Results against run r8
----------------------

Release 1.1's half reproduced run r8: ``SIGNOFF PASS fcj_lane: 31 passed``
under the release bars, with the record's 24 figures within their bounds,
and every own check passed (floorplan, reset X-check, scan shift, clock
report with 334.8 ps insertion and 54.5 ps skew, cell mix, idle power 9.8%,
unit benches). The bench it ran is release 1.1's with the two review
findings' changes, and it caught 17 of 20 control mutants.

The ECO's half gave ``SIGNOFF FAIL fcj_lane_eco1: 29 passed; failed:
clocks, rebuilt``:

::

   FAIL  rebuilt      1 of 4 items passed, 1 s
           fail views/fcj_lane_ss.lib: 1 entries differ from build/fcj_lane_eco1/handoff/fcj_lane_ss.lib: (its groups)
   FAIL  clocks       32 of 34 items passed, 1660 s
           fail slew/func/TT: 60.714 ps (at most 60), spare_stats_5_14/CLK; 2 of 18493 pins over
           fail slew/shift/TT: 60.714 ps (at most 60), spare_stats_5_14/CLK; 2 of 18493 pins over

The committed Liberty views were those of an earlier layout of the ECO. The
views of run r9 are now committed, and ``signoff run
signoff/fcj_lane_eco1.toml --only rebuilt`` on the same build then passed (4
of 4). The clock slew miss is open: the two spare flops of the statistics'
group 5 hang on the leaf of the nearest chained flop, whose net then runs to
them, and their clock slew at TT is 0.7 ps over the limit. The fix is to hang
each spare flop on the leaf whose driver is nearest, as its scan enable
already is, and it has not been run. It stands in signoff/pending.

Every own check of the ECO's database passed (floorplan of the start,
reset X-check of the patched RTL, scan shift through the 16 chains with the
new and spare flops, clock report, cell mix, idle power, unit benches of the
patched copy).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run r9, ECO
     - Run r8, release 1.1
   * - Setup and hold slack, extracted, 5% OCV
     - not negative
     - +27.5 ps, +5.6 ps
     - +28.1 ps, +5.6 ps
   * - Standard-cell power at the workload, TT
     - at most 30.5 mW
     - 21.57 mW
     - 21.49 mW
   * - Core clock insertion through every gate level (SS)
     - at most 350 ps
     - 334.8 ps
     - 334.8 ps
   * - Core clock skew over every core sink (SS)
     - at most 80 ps
     - 54.0 ps
     - 54.5 ps
   * - Receive and transmit skew (SS)
     - at most 80 ps
     - 28.8 ps
     - 28.8 ps
   * - Gray pointer bus skew
     - at most 500 ps
     - 92.5 ps
     - 92.4 ps
   * - Clock slew
     - at most 60 ps
     - 60.7 ps at two spare flops (TT), open
     - met
   * - Throughput, blocks per 1,000 core cycles
     - at least 999
     - 1000
     - 1000
   * - Latency at D = 0
     - at most 60 ns
     - 53.5 ns
     - 53.5 ns
   * - Idle power against the workload (estimate)
     - at most 15%
     - 9.8% (2.12 of 21.57 mW)
     - 9.8%
   * - SLVT share
     - at most 25%
     - 0.0%
     - 0.0%
   * - Die, starting utilization
     - at most 29,720 um2
     - 29,719.3 um2, 54.5%
     - 29,719.3 um2, 54.5%
   * - Static IR drop, VDD and VSS
     - at most 3%
     - 0.88%, 0.90%
     - 0.88%, 0.90%
   * - Signal routing layers
     - M1 to M7
     - M1 to M7
     - M1 to M7
   * - Placed cells, cell area
     - about 64,000 planned
     - 74,226, 12,288 um2
     - 72,985, 12,141 um2
   * - Coverage, lines and branches
     - at least 90%
     - 99.3%, 97.7%
     - 99.3%, 97.6%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20 (16 in r8)
   * - Faults
     - every one
     - 11 of 11
     - 10 of 10
   * - Scan shift through every chain
     - every flop shifts
     - passed, with 132 more flops
     - passed

The ECO's power at the workload is 0.08 mW above release 1.1's; the
workload uses no limited rule, so the jam counts' gate opens only for ACTION
writes.

Timing
------

Worst paths of sign-off's timing, by mode, corner and check (slack in ns).

::

   func  SS setup  0.0414  u_match.g_rule[2].jam_count_q[0] -> u_match.vrd_a_action[1]
   func  SS hold   0.0154  u_dir_b.u_rewrite.line_words_q[9][0] -> u_dir_b.u_delay_buf.g_capture[1].capture_q[24]
   func  FF setup  0.2930  trig_in[5] -> u_trig.trig_in_q[5]
   func  FF hold   0.0056  u_dir_b.u_tx_fifo.g_entry[11].data_q[60] -> u_dir_b.u_tx_fifo.g_entry[3].data_q[63]
   shift SS setup  0.0275  tx_rst_n -> u_dir_b.u_tx_fifo.plain_q[131]
   shift SS hold   0.0154  u_dir_b.u_rewrite.line_words_q[9][0] -> u_dir_b.u_delay_buf.g_capture[1].capture_q[24]
   shift FF setup  0.4757  tx_rst_n -> u_dir_a.u_tx_fifo.plain_q[62]
   shift FF hold   0.0056  u_dir_b.u_tx_fifo.g_entry[11].data_q[60] -> u_dir_b.u_tx_fifo.g_entry[3].data_q[63]

The mission mode's worst setup path at SS is the ECO's own, from a jam count
through the spent check and the priority tree into a verdict register, at
+41.4 ps. Every other worst path is release 1.1's. The ECO's stages read
+10.8 ps setup and +5.9 ps hold on their own extraction before sign-off.

Clock gates that the ECO touched
--------------------------------

The ECO changed the enables of the four rules' mask gates (every copy of each)
and hung new or spare flops on the leaves of 62 gate cells. The table gives,
for each of those cells, its sinks and its latest arrival and skew at SS and
FF, release 1.1's figure first, from the clock reports of the two halves of
run r9 (``scripts/eco_gate_table.py``). The largest change is 25.0 ps later
at a statistics counter gate's copy that took two spare flops (322.1 ps, under
the 350 ps bound), and no gate cell's skew exceeds 10.8 ps. Spare flops on the
leaves of the regional trees are in the clocking note's branch figures.

.. list-table:: Gate cells that clock a new or spare flop (ps; sinks, latest arrival and skew, start then ECO)
   :header-rows: 1

   * - Gate cell
     - Sinks
     - SS latest
     - SS skew
     - FF latest
     - FF skew
   * - ``u_dir_a.u_delay_buf.g_capture[0].u_cg_capture.u_icg_copy2``
     - 17, 18
     - 298.7, 299.4
     - 1.7, 0.8
     - 176.4, 176.2
     - 1.9, 0.9
   * - ``u_dir_a.u_delay_buf.g_capture[1].u_cg_capture.u_icg_copy2``
     - 17, 18
     - 298.9, 299.7
     - 2.6, 2.6
     - 172.7, 173.1
     - 2.6, 2.7
   * - ``u_dir_a.u_delay_buf.g_capture[1].u_cg_capture.u_icg_copy3``
     - 17, 18
     - 304.1, 304.7
     - 4.0, 4.3
     - 174.8, 175.2
     - 4.1, 4.4
   * - ``u_dir_a.u_delay_buf.g_capture[2].u_cg_capture.u_icg``
     - 17, 18
     - 303.8, 304.8
     - 2.2, 2.1
     - 177.9, 178.4
     - 2.3, 2.2
   * - ``u_dir_a.u_delay_buf.g_capture[2].u_cg_capture.u_icg_copy1``
     - 17, 18
     - 310.7, 310.9
     - 2.7, 2.1
     - 176.6, 176.5
     - 2.7, 2.1
   * - ``u_dir_a.u_delay_buf.g_write[1].u_cg_write.u_icg``
     - 17, 18
     - 295.5, 296.0
     - 0.7, 0.9
     - 170.8, 171.2
     - 0.8, 1.0
   * - ``u_dir_a.u_rewrite.u_cg_fill.u_icg_copy1``
     - 17, 18
     - 303.5, 304.7
     - 0.8, 0.9
     - 172.9, 173.6
     - 0.9, 1.0
   * - ``u_dir_a.u_tx_fifo.g_entry[12].u_cg_entry.u_icg_copy1``
     - 17, 18
     - 298.0, 298.2
     - 0.9, 1.4
     - 175.2, 175.5
     - 1.0, 1.4
   * - ``u_dir_a.u_tx_fifo.g_entry[12].u_cg_entry.u_icg_copy5``
     - 17, 18
     - 285.6, 285.7
     - 2.0, 1.7
     - 164.7, 164.5
     - 2.0, 1.8
   * - ``u_dir_a.u_tx_fifo.g_entry[14].u_cg_entry.u_icg``
     - 16, 17
     - 299.8, 300.9
     - 3.0, 3.2
     - 171.7, 172.3
     - 3.1, 3.3
   * - ``u_dir_a.u_tx_fifo.g_entry[14].u_cg_entry.u_icg_copy1``
     - 17, 18
     - 297.4, 298.3
     - 0.8, 0.9
     - 174.9, 175.4
     - 0.8, 0.9
   * - ``u_dir_a.u_tx_fifo.g_entry[15].u_cg_entry.u_icg``
     - 16, 17
     - 299.5, 300.8
     - 2.7, 3.4
     - 171.5, 172.5
     - 2.8, 3.6
   * - ``u_dir_a.u_tx_fifo.g_entry[3].u_cg_entry.u_icg_copy3``
     - 17, 18
     - 283.8, 285.6
     - 3.4, 4.6
     - 163.9, 165.1
     - 3.4, 4.5
   * - ``u_dir_a.u_tx_fifo.g_entry[4].u_cg_entry.u_icg_copy2``
     - 17, 18
     - 300.7, 301.3
     - 3.6, 3.8
     - 173.1, 173.5
     - 3.7, 3.9
   * - ``u_dir_a.u_tx_fifo.g_entry[4].u_cg_entry.u_icg_copy6``
     - 17, 18
     - 296.2, 297.4
     - 2.3, 2.6
     - 171.3, 172.0
     - 2.4, 2.7
   * - ``u_dir_a.u_tx_fifo.g_entry[5].u_cg_entry.u_icg_copy2``
     - 17, 18
     - 298.6, 299.5
     - 4.6, 4.3
     - 174.2, 174.6
     - 4.5, 4.3
   * - ``u_dir_a.u_tx_fifo.g_entry[9].u_cg_entry.u_icg_copy5``
     - 17, 18
     - 299.4, 299.8
     - 1.9, 1.9
     - 173.7, 174.0
     - 2.0, 2.0
   * - ``u_dir_b.u_delay_buf.g_capture[1].u_cg_capture.u_icg_copy1``
     - 17, 19
     - 300.7, 302.1
     - 2.2, 2.2
     - 173.4, 174.2
     - 2.3, 2.3
   * - ``u_dir_b.u_delay_buf.g_capture[2].u_cg_capture.u_icg_copy1``
     - 17, 18
     - 305.7, 306.5
     - 2.0, 1.8
     - 179.6, 180.0
     - 2.2, 1.9
   * - ``u_dir_b.u_delay_buf.g_write[0].u_cg_write.u_icg_copy2``
     - 17, 18
     - 304.5, 303.8
     - 3.1, 1.2
     - 182.1, 181.3
     - 3.3, 1.3
   * - ``u_dir_b.u_delay_buf.g_write[2].u_cg_write.u_icg_copy2``
     - 17, 19
     - 304.4, 305.6
     - 1.7, 1.9
     - 178.4, 179.1
     - 1.8, 2.0
   * - ``u_dir_b.u_rewrite.u_cg_table.u_icg_copy2``
     - 24, 27
     - 299.8, 304.3
     - 1.2, 1.2
     - 176.5, 178.7
     - 1.3, 1.2
   * - ``u_dir_b.u_tx_fifo.g_entry[10].u_cg_entry.u_icg_copy1``
     - 17, 18
     - 289.3, 290.0
     - 1.1, 1.4
     - 169.0, 169.5
     - 1.2, 1.5
   * - ``u_dir_b.u_tx_fifo.g_entry[10].u_cg_entry.u_icg_copy2``
     - 17, 18
     - 296.4, 297.4
     - 2.1, 2.1
     - 176.0, 176.5
     - 2.3, 2.3
   * - ``u_dir_b.u_tx_fifo.g_entry[10].u_cg_entry.u_icg_copy5``
     - 17, 18
     - 293.3, 294.0
     - 1.2, 1.3
     - 169.3, 169.7
     - 1.2, 1.4
   * - ``u_dir_b.u_tx_fifo.g_entry[12].u_cg_entry.u_icg_copy7``
     - 17, 18
     - 297.1, 297.9
     - 8.6, 8.7
     - 173.0, 173.5
     - 8.3, 8.4
   * - ``u_dir_b.u_tx_fifo.g_entry[14].u_cg_entry.u_icg_copy6``
     - 17, 18
     - 300.8, 301.9
     - 2.9, 3.3
     - 173.8, 174.6
     - 3.0, 3.4
   * - ``u_dir_b.u_tx_fifo.g_entry[15].u_cg_entry.u_icg_copy6``
     - 17, 18
     - 308.5, 307.8
     - 3.7, 3.1
     - 184.8, 184.3
     - 3.8, 3.1
   * - ``u_dir_b.u_tx_fifo.g_entry[7].u_cg_entry.u_icg_copy5``
     - 17, 18
     - 299.0, 299.8
     - 4.2, 4.6
     - 173.4, 173.9
     - 4.2, 4.6
   * - ``u_dir_b.u_tx_fifo.g_entry[9].u_cg_entry.u_icg_copy1``
     - 17, 18
     - 288.4, 289.3
     - 1.2, 1.2
     - 168.6, 169.0
     - 1.3, 1.3
   * - ``u_dir_b.u_tx_fifo.g_entry[9].u_cg_entry.u_icg_copy4``
     - 17, 18
     - 296.2, 296.2
     - 1.5, 1.3
     - 175.5, 175.4
     - 1.6, 1.4
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy4``
     - 13, 17
     - 307.9, 321.7
     - 2.3, 5.7
     - 173.4, 181.0
     - 2.4, 5.8
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy5``
     - 13, 14
     - 304.2, 310.2
     - 1.7, 3.0
     - 171.8, 175.2
     - 1.8, 3.1
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy7``
     - 13, 17
     - 302.3, 311.8
     - 0.9, 2.3
     - 170.1, 175.2
     - 1.0, 2.4
   * - ``u_match.g_rule[0].u_cg_value.u_icg_copy1``
     - 24, 25
     - 302.8, 305.1
     - 1.9, 1.1
     - 169.6, 170.5
     - 2.1, 1.2
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy4``
     - 13, 18
     - 308.8, 319.0
     - 2.2, 3.4
     - 174.0, 179.6
     - 2.3, 3.4
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy5``
     - 13, 14
     - 304.4, 311.0
     - 0.9, 1.7
     - 170.8, 174.3
     - 1.0, 1.7
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy7``
     - 13, 16
     - 301.2, 306.7
     - 1.3, 1.5
     - 169.3, 172.2
     - 1.4, 1.6
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy9``
     - 13, 14
     - 307.1, 311.6
     - 1.0, 2.1
     - 176.0, 178.7
     - 1.1, 2.2
   * - ``u_match.g_rule[1].u_cg_value.u_icg_copy1``
     - 24, 25
     - 306.3, 309.8
     - 1.0, 1.4
     - 172.6, 174.2
     - 1.1, 1.6
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy4``
     - 13, 18
     - 303.2, 312.4
     - 1.0, 1.3
     - 170.3, 175.0
     - 1.0, 1.4
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy5``
     - 13, 15
     - 305.8, 315.7
     - 1.0, 3.7
     - 171.5, 176.9
     - 1.1, 3.8
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy6``
     - 13, 14
     - 304.0, 309.1
     - 1.3, 1.8
     - 172.6, 175.3
     - 1.4, 1.9
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy7``
     - 13, 14
     - 303.4, 308.5
     - 1.1, 1.5
     - 170.3, 173.0
     - 1.2, 1.6
   * - ``u_match.g_rule[2].u_cg_value.u_icg_copy5``
     - 24, 25
     - 307.4, 310.4
     - 2.0, 2.2
     - 173.2, 174.9
     - 2.1, 2.3
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy2``
     - 13, 14
     - 309.3, 313.2
     - 1.4, 1.9
     - 173.9, 175.9
     - 1.5, 2.1
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy3``
     - 13, 21
     - 302.5, 312.5
     - 0.9, 2.3
     - 171.0, 176.4
     - 1.0, 2.5
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy9``
     - 13, 14
     - 302.7, 306.4
     - 0.6, 0.5
     - 171.3, 173.1
     - 0.7, 0.5
   * - ``u_match.g_rule[3].u_cg_value.u_icg_copy7``
     - 24, 25
     - 301.8, 305.7
     - 1.4, 1.6
     - 171.6, 173.6
     - 1.6, 1.7
   * - ``u_match.u_cg_hold_a.u_icg``
     - 24, 26
     - 305.6, 324.4
     - 1.3, 9.3
     - 172.9, 184.7
     - 1.4, 8.9
   * - ``u_match.u_cg_select.u_icg_copy3``
     - 24, 25
     - 309.7, 316.1
     - 3.2, 2.2
     - 174.2, 177.3
     - 3.3, 2.3
   * - ``u_match.u_cg_select.u_icg_copy5``
     - 13, 14
     - 304.9, 313.3
     - 1.0, 4.3
     - 171.1, 176.2
     - 1.0, 4.2
   * - ``u_regs.u_cg_read.u_icg_copy2``
     - 24, 26
     - 314.2, 316.0
     - 1.3, 1.5
     - 179.5, 180.5
     - 1.4, 1.6
   * - ``u_regs.u_cg_request.u_icg``
     - 22, 24
     - 315.9, 316.5
     - 1.7, 1.1
     - 180.8, 181.1
     - 1.8, 1.2
   * - ``u_stats.g_direction[0].g_counter[12].u_cg_low.u_icg_copy1``
     - 17, 18
     - 293.1, 293.8
     - 0.6, 0.7
     - 169.7, 170.1
     - 0.7, 0.8
   * - ``u_stats.g_direction[0].g_counter[1].u_cg_low.u_icg_copy1``
     - 17, 18
     - 294.0, 294.5
     - 0.6, 0.6
     - 169.9, 170.1
     - 0.6, 0.6
   * - ``u_stats.g_direction[0].g_high[0].u_cg_high.u_icg_copy7``
     - 14, 15
     - 291.4, 292.4
     - 0.4, 0.5
     - 168.6, 169.1
     - 0.4, 0.6
   * - ``u_stats.g_direction[1].g_counter[11].u_cg_low.u_icg_copy1``
     - 17, 20
     - 297.1, 322.1
     - 0.3, 10.8
     - 172.2, 187.9
     - 0.4, 10.1
   * - ``u_stats.g_direction[1].g_counter[12].u_cg_low.u_icg_copy1``
     - 17, 18
     - 300.4, 301.3
     - 0.9, 1.1
     - 174.8, 175.3
     - 1.0, 1.2
   * - ``u_stats.g_direction[1].g_counter[3].u_cg_low.u_icg``
     - 16, 17
     - 297.2, 297.8
     - 0.9, 0.8
     - 170.8, 171.2
     - 1.0, 0.9
   * - ``u_stats.g_direction[1].g_hits[0].u_cg_hits.u_icg_copy7``
     - 16, 17
     - 298.1, 298.5
     - 1.2, 0.9
     - 172.9, 173.1
     - 1.3, 1.0
   * - ``u_stats.u_cg_answer.u_icg_copy2``
     - 13, 16
     - 292.8, 303.9
     - 0.5, 2.5
     - 170.2, 176.3
     - 0.5, 2.5


Layout
------

.. image:: layout_eco.png
   :width: 640

Placement of run r9 (``make eco1-picture``): start cells grey, the patch's
678 new cells red (the matcher's new cones and registers), the 690 spare cells
blue, macros dark. The repair's 134 cells carry the router's own names and are
drawn grey. ``layout.png`` is the routed layout.

What was not run or is open
---------------------------

* The clock slew of two spare flops, 0.7 ps over the limit at TT (above), is
  open, so the ECO is not signed off and release 1.2 is not declared. The
  fix is written down and has not been run.
* ``signoff run signoff/fcj_lane_eco1.toml --release`` was not run, since
  the ECO's sign-off has an open item; the ECO's figures are recorded in
  runs/signoff.csv by this run's ``--record``.
* The rebuilt check was run again on its own after the views were committed,
  not within a whole sign-off.
* Release 1.1's half ran from commit a7f1830 and the ECO's half from
  8fdfc53 in the same clone, as the first paragraph says.
* The integration notes keep run r8's tables of clock latency and port
  timing, and say by how much run r9's views differ from them (at most 0.6
  ps, and 2.9 ps for ``core_clk``'s latest at FF).
* Power, IR drop and idle power are estimates on the SRAM model, as in run
  r8. DRC samples windows, as sign-off does.
