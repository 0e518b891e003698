Run r10: release 1.2, the jam limit as a functional ECO, signed off
===================================================================

Run r10 built release 1.1's database and the ECO on it from two clean clones
of commit 00e7b47, each with build/ a link to an empty folder, and ran the
sign-off and the own checks of both. Release 1.1's half ran ``make
signoff-database SIGNOFF_FLAGS=--record`` in one clone, and the ECO's half
``make eco1-signoff SIGNOFF_FLAGS=--record`` in the other, which builds
release 1.1's database for itself before the ECO; these are the two halves of
``make signoff``, run side by side. Both gave SIGNOFF PASS and every own
check passed. Their figures were committed to runs/signoff.csv (commit
678d9fa), and ``signoff run signoff/fcj_lane.toml --release`` and ``signoff
run signoff/fcj_lane_eco1.toml --release`` then ran on the same two builds
with that record. Run r9 (its record) was the ECO's first full sign-off; this
run differs from it in where the spare flops stand and in the ECO's router
calls, and its record holds the whole ECO.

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
gates' old enable gates and 17 buffers of release 1.1's repair on those cones.
The patch stage reconnected 92 pins of the 32 changed endpoints (the mask and
action gates' 64 cells among them) and changed the pins of 2,003 nets, the
spare cells' included; the route stage took the wires of 880 of them off. The
repair held 79,056 start cells and 71,945 nets, repaired setup at the ECO's
72 endpoints, put back 2 start cells that it had nudged, and added 89 cells
(hold and setup buffers) on 178 nets.

Spare cells
-----------

736 spare cells stand in 46 groups: 15 each in the two directions, 6 each in
the matcher and the statistics, 4 in the shared units. A group's 13 gates
(two inverters, two NAND2, two NOR2, an AOI22, an OAI22, an AND2, an OR2, an
XOR2, a buffer) and a tie cell stand at a grid point over its region's cells;
its two scan flops and a tie cell of their own stand beside the driver of a
leaf of the region's tree that no local gate drives. Every spare input is
tied low, and the outputs are open. Each spare flop takes that leaf as its
clock, goes into the scan chain of that clock in front of a flop of the same
leaf, and takes the scan enable net whose driver is nearest. The integration
notes list every group (``make eco1-spare-doc RUN=r10``).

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
     - Run r10
     - Goal
   * - ``cells_moved``
     - 0
     - at most 0
   * - ``cells_added``
     - 1,503 (678 of the patch, 736 spares, 89 of the repair)
     - at most 2,400
   * - ``cells_removed``
     - 261
     - at most 300
   * - ``cells_resized``
     - 0
     - not bounded
   * - ``nets_rerouted``
     - 3,431
     - at most 5,000

::

   PASS  frozen       6 of 6 items passed, 219 s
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
* Run r9's layout (its record). Every check passed but the clock slew at TT:
  60.7 ps, over the limit of 60, at the two spare flops of the statistics'
  group 5. Each spare flop took the leaf of the nearest chained flop of its
  region. The statistics' flops lie at x = 58 to 80 um and that group at x =
  165 um, so the leaf of a counter's local gate ran 90 um to reach it; and
  in most groups the leaf so taken was behind a local gate (a FIFO entry's,
  a counter's), which clocks only when that entry or counter loads, so the
  spare flop would have been of little use to a later fix. Each group's flops
  now stand, with a tie cell of their own, beside the driver of the nearest
  leaf of the region's tree that no local gate drives, among those that the
  fewest groups took, and take that leaf.
* The first layout with the flops so placed (run r10's first, in the
  development build). The clock slew fell to 56.7 ps and every other check
  passed, but the frozen goal ``nets_rerouted`` read 9,266 against at most
  5,000. The repair stage's route had left one short on M4 in the matcher;
  taking off the 54 nets within 0.5 um of it ended with 1,501 violations on
  M1, and clearing those took the wires of 10,922 nets off. A router call that
  leaves violations now first goes on from its own wires, which closed that
  short with no net taken off; the rerouted nets fell to 3,431.

Results against run r8
----------------------

Release 1.1's half: ``SIGNOFF PASS fcj_lane: 30 passed; not applicable:
frozen, antenna, levels, record`` with ``--record``, and every own check
passed (floorplan, reset X-check, scan shift through the 16 chains, clock
report with 334.8 ps insertion and 54.5 ps skew, cell mix, idle power 9.8%,
unit benches). Its figures are run r8's but for the bench's frames (1,973 for
1,970) and the power at the workload that follows them (21.49 mW), since the
bench is release 1.1's with the two review findings' changes.

The ECO's half: ``SIGNOFF PASS fcj_lane_eco1: 31 passed; not applicable:
antenna, levels, record`` with ``--record``, and every own check passed
(floorplan of the start, reset X-check of the patched RTL, scan shift through
the 16 chains with the 40 new and 92 spare flops, 18,459 in all, clock
report, cell mix, idle power, unit benches of the patched copy).

The ``--release`` runs, on the same builds with the record of commit
678d9fa: ``SIGNOFF PASS fcj_lane: 31 passed; not applicable: frozen, antenna,
levels`` and ``SIGNOFF PASS fcj_lane_eco1: 32 passed; not applicable:
antenna, levels``, each with the record's 24 figures within their bounds.

::

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fcj_lane: 31 passed; not applicable: frozen, antenna, levels
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS fcj_lane_eco1: 32 passed; not applicable: antenna, levels

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run r10, ECO
     - Run r8, release 1.1
   * - Setup and hold slack, extracted, 5% OCV
     - not negative
     - +27.5 ps, +5.6 ps
     - +28.1 ps, +5.6 ps
   * - Standard-cell power at the workload, TT
     - at most 30.5 mW
     - 21.67 mW
     - 21.49 mW
   * - Core clock insertion through every gate level (SS)
     - at most 350 ps
     - 334.7 ps
     - 334.8 ps
   * - Core clock skew over every core sink (SS)
     - at most 80 ps
     - 57.8 ps
     - 54.5 ps
   * - Receive and transmit skew (SS)
     - at most 80 ps
     - 28.8 ps
     - 28.8 ps
   * - Gray pointer bus skew
     - at most 500 ps
     - 93.3 ps
     - 92.4 ps
   * - Clock slew (TT)
     - at most 60 ps
     - 56.4 ps
     - 54.7 ps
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
     - 9.8% (2.12 of 21.67 mW)
     - 9.8% (2.11 of 21.49 mW)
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
     - 74,227, 12,287 um2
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

The release 1.1 column is run r8's, and this run's release 1.1 half gave the
same but for the power at the workload (above). The ECO's power at the
workload is 0.18 mW above release 1.1's: the workload uses no limited rule, so
the jam counts' gate opens only for ACTION writes, and the 92 spare flops now
clock in every cycle of their region's clock. The clock slew's worst pin is
now a start flop of the matcher (``u_match.vrd_b_tag[2]``).

Timing
------

Worst paths of sign-off's timing, by mode, corner and check (slack in ns).

::

   func  SS setup  0.0426  u_match.hit_rule[1] -> u_match.vrd_b_count[3]
   func  SS hold   0.0155  u_dir_b.u_rewrite.line_words_q[9][0] -> u_dir_b.u_delay_buf.g_capture[1].capture_q[24]
   func  FF setup  0.2926  trig_in[5] -> u_trig.trig_in_q[5]
   func  FF hold   0.0056  u_dir_b.u_tx_fifo.g_entry[11].data_q[60] -> u_dir_b.u_tx_fifo.g_entry[3].data_q[63]
   shift SS setup  0.0275  tx_rst_n -> u_dir_b.u_tx_fifo.plain_q[104]
   shift SS hold   0.0155  u_dir_b.u_rewrite.line_words_q[9][0] -> u_dir_b.u_delay_buf.g_capture[1].capture_q[24]
   shift FF setup  0.4757  tx_rst_n -> u_dir_a.u_tx_fifo.plain_q[62]
   shift FF hold   0.0056  u_dir_b.u_tx_fifo.g_entry[11].data_q[60] -> u_dir_b.u_tx_fifo.g_entry[3].data_q[63]

The mission mode's worst setup path at SS is the ECO's own, from the
registered winning rule through the verdict's count select into a verdict
register, at +42.6 ps. Every other worst path is release 1.1's. The ECO's
repair read +7.1 ps setup and +6.0 ps hold on its own extraction before
sign-off.

Clock gates that the ECO touched
--------------------------------

The ECO changed the enables of the four rules' mask and action gates (all 64
of their cells) and hung the jam counts and ``LIMIT`` flops on the leaves of
some of those cells. The table gives, for each gate cell whose enable changed
or that clocks a new or spare flop, its sinks and its latest arrival and skew
at SS and FF, release 1.1's figure first, from the clock reports of the two
halves of run r10 (``scripts/eco_gate_table.py``). The latest arrival moved
by at most +12.2 ps, at ``u_match.g_rule[0].u_cg_mask.u_icg_copy4`` (320.1
ps, under the 350 ps bound), and no gate cell's skew exceeds 5.8 ps. The
spare flops and ``action_written_q`` hang on leaves of the regional trees,
which are in the clocking note's branch figures.

.. list-table:: Gate cells whose enable the ECO changed or that clock a new or spare flop (ps; sinks, latest arrival and skew, start then ECO)
   :header-rows: 1

   * - Gate cell
     - Change
     - Sinks
     - SS latest
     - SS skew
     - FF latest
     - FF skew
   * - ``u_match.g_rule[0].u_cg_mask.u_icg``
     - enable
     - 12, 12
     - 295.7, 296.6
     - 0.8, 0.8
     - 166.8, 167.2
     - 0.9, 0.9
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy1``
     - enable
     - 13, 13
     - 308.9, 310.0
     - 0.4, 0.4
     - 171.9, 172.4
     - 0.4, 0.4
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy10``
     - enable
     - 13, 13
     - 303.4, 304.7
     - 0.7, 0.7
     - 173.6, 174.3
     - 0.7, 0.7
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy11``
     - enable
     - 13, 13
     - 302.5, 303.7
     - 0.5, 0.5
     - 172.1, 172.7
     - 0.6, 0.6
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy12``
     - enable
     - 13, 13
     - 306.7, 308.6
     - 1.3, 1.4
     - 175.9, 176.9
     - 1.4, 1.5
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy13``
     - enable
     - 13, 13
     - 304.7, 306.1
     - 0.6, 0.6
     - 174.3, 175.0
     - 0.6, 0.6
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy14``
     - enable
     - 13, 13
     - 300.8, 302.0
     - 0.5, 0.5
     - 171.7, 172.3
     - 0.5, 0.5
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy15``
     - enable
     - 13, 13
     - 301.3, 302.7
     - 0.5, 0.6
     - 172.1, 172.8
     - 0.6, 0.6
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy2``
     - enable
     - 13, 13
     - 299.8, 300.8
     - 0.9, 0.9
     - 169.0, 169.4
     - 0.9, 0.9
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy3``
     - enable
     - 13, 13
     - 301.1, 302.6
     - 0.8, 0.8
     - 170.1, 170.9
     - 0.9, 0.9
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy4``
     - enable, new sinks
     - 13, 17
     - 307.9, 320.1
     - 2.3, 5.8
     - 173.4, 180.2
     - 2.4, 5.9
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy5``
     - enable, new sinks
     - 13, 14
     - 304.2, 309.0
     - 1.7, 2.7
     - 171.8, 174.6
     - 1.8, 2.8
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy6``
     - enable
     - 13, 13
     - 305.9, 308.0
     - 1.8, 1.9
     - 173.8, 174.9
     - 1.8, 1.9
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy7``
     - enable, new sinks
     - 13, 17
     - 302.3, 309.9
     - 0.9, 2.0
     - 170.1, 174.3
     - 1.0, 2.1
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy8``
     - enable
     - 12, 12
     - 306.7, 308.7
     - 1.1, 1.1
     - 174.4, 175.4
     - 1.2, 1.2
   * - ``u_match.g_rule[0].u_cg_mask.u_icg_copy9``
     - enable
     - 13, 13
     - 306.2, 307.6
     - 0.8, 0.8
     - 175.2, 175.9
     - 0.9, 0.9
   * - ``u_match.g_rule[1].u_cg_mask.u_icg``
     - enable
     - 12, 12
     - 295.4, 296.3
     - 0.7, 0.7
     - 166.7, 167.2
     - 0.8, 0.8
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy1``
     - enable
     - 13, 13
     - 308.6, 309.7
     - 0.8, 0.8
     - 172.2, 172.6
     - 0.9, 0.9
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy10``
     - enable
     - 13, 13
     - 304.3, 305.7
     - 0.9, 0.9
     - 173.9, 174.5
     - 1.0, 1.0
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy11``
     - enable
     - 13, 13
     - 302.2, 303.8
     - 0.6, 0.7
     - 172.5, 173.3
     - 0.7, 0.7
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy12``
     - enable
     - 13, 13
     - 301.2, 302.4
     - 1.0, 1.0
     - 171.9, 172.5
     - 1.1, 1.1
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy13``
     - enable
     - 13, 13
     - 301.4, 302.6
     - 0.5, 0.5
     - 172.0, 172.6
     - 0.5, 0.5
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy14``
     - enable
     - 13, 13
     - 303.4, 304.5
     - 0.4, 0.4
     - 173.0, 173.6
     - 0.4, 0.4
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy15``
     - enable
     - 13, 13
     - 302.9, 304.2
     - 0.7, 0.7
     - 173.0, 173.6
     - 0.7, 0.7
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy2``
     - enable
     - 13, 13
     - 299.2, 300.3
     - 0.6, 0.6
     - 168.6, 169.1
     - 0.7, 0.7
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy3``
     - enable
     - 13, 13
     - 299.2, 300.4
     - 0.8, 0.8
     - 168.3, 168.8
     - 0.9, 0.9
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy4``
     - enable, new sinks
     - 13, 18
     - 308.8, 317.4
     - 2.2, 3.4
     - 174.0, 178.6
     - 2.3, 3.4
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy5``
     - enable, new sinks
     - 13, 14
     - 304.4, 310.1
     - 0.9, 2.0
     - 170.8, 174.0
     - 1.0, 2.1
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy6``
     - enable
     - 13, 13
     - 304.2, 306.3
     - 1.8, 1.9
     - 171.2, 172.3
     - 1.9, 2.0
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy7``
     - enable, new sinks
     - 13, 16
     - 301.2, 305.7
     - 1.3, 1.6
     - 169.3, 171.7
     - 1.4, 1.7
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy8``
     - enable
     - 12, 12
     - 306.6, 308.9
     - 0.5, 0.5
     - 174.0, 175.2
     - 0.5, 0.5
   * - ``u_match.g_rule[1].u_cg_mask.u_icg_copy9``
     - enable
     - 13, 13
     - 307.1, 308.6
     - 1.0, 1.0
     - 176.0, 176.7
     - 1.1, 1.1
   * - ``u_match.g_rule[2].u_cg_mask.u_icg``
     - enable
     - 12, 12
     - 306.5, 307.7
     - 0.4, 0.4
     - 171.2, 171.8
     - 0.4, 0.4
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy1``
     - enable
     - 13, 13
     - 300.0, 302.1
     - 0.6, 0.6
     - 169.6, 170.6
     - 0.7, 0.7
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy10``
     - enable
     - 13, 13
     - 307.6, 309.7
     - 0.6, 0.6
     - 175.2, 176.2
     - 0.7, 0.7
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy11``
     - enable
     - 13, 13
     - 305.4, 306.7
     - 2.0, 2.0
     - 174.4, 175.1
     - 2.1, 2.1
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy12``
     - enable
     - 13, 13
     - 299.9, 300.9
     - 0.6, 0.6
     - 171.7, 172.2
     - 0.7, 0.6
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy13``
     - enable
     - 13, 13
     - 300.0, 301.0
     - 0.9, 0.9
     - 171.8, 172.3
     - 1.0, 1.0
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy14``
     - enable
     - 13, 13
     - 304.9, 306.0
     - 0.7, 0.7
     - 174.8, 175.3
     - 0.7, 0.7
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy15``
     - enable
     - 13, 13
     - 303.5, 304.6
     - 0.5, 0.5
     - 174.4, 175.0
     - 0.6, 0.6
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy2``
     - enable
     - 13, 13
     - 300.1, 301.9
     - 0.3, 0.3
     - 169.7, 170.6
     - 0.4, 0.4
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy3``
     - enable
     - 13, 13
     - 308.7, 311.2
     - 0.8, 0.9
     - 173.5, 174.7
     - 0.9, 1.0
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy4``
     - enable, new sinks
     - 13, 18
     - 303.2, 311.6
     - 1.0, 2.0
     - 170.3, 174.8
     - 1.0, 2.1
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy5``
     - enable, new sinks
     - 13, 15
     - 305.8, 314.6
     - 1.0, 3.4
     - 171.5, 176.6
     - 1.1, 3.5
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy6``
     - enable, new sinks
     - 13, 14
     - 304.0, 307.5
     - 1.3, 1.9
     - 172.6, 174.5
     - 1.4, 2.0
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy7``
     - enable, new sinks
     - 13, 14
     - 303.4, 308.7
     - 1.1, 2.8
     - 170.3, 173.7
     - 1.2, 2.9
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy8``
     - enable
     - 12, 12
     - 305.7, 307.9
     - 1.1, 1.1
     - 173.1, 174.1
     - 1.1, 1.2
   * - ``u_match.g_rule[2].u_cg_mask.u_icg_copy9``
     - enable
     - 13, 13
     - 308.6, 310.4
     - 1.1, 1.1
     - 176.7, 177.7
     - 1.1, 1.2
   * - ``u_match.g_rule[3].u_cg_mask.u_icg``
     - enable
     - 12, 12
     - 307.6, 308.6
     - 1.1, 1.1
     - 172.0, 172.4
     - 1.2, 1.2
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy1``
     - enable
     - 13, 13
     - 310.2, 311.7
     - 1.3, 1.3
     - 173.3, 174.1
     - 1.4, 1.4
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy10``
     - enable
     - 13, 13
     - 309.4, 311.0
     - 3.3, 3.4
     - 177.1, 178.0
     - 3.3, 3.4
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy11``
     - enable
     - 13, 13
     - 304.7, 306.3
     - 0.7, 0.7
     - 173.8, 174.6
     - 0.7, 0.7
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy12``
     - enable
     - 13, 13
     - 299.4, 300.4
     - 0.3, 0.3
     - 171.0, 171.5
     - 0.3, 0.3
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy13``
     - enable
     - 13, 13
     - 301.1, 302.2
     - 0.7, 0.7
     - 172.1, 172.7
     - 0.7, 0.7
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy14``
     - enable
     - 13, 13
     - 304.1, 305.2
     - 0.7, 0.7
     - 174.5, 175.1
     - 0.8, 0.8
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy15``
     - enable
     - 13, 13
     - 306.0, 307.1
     - 0.6, 0.6
     - 175.8, 176.3
     - 0.7, 0.7
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy2``
     - enable, new sinks
     - 13, 14
     - 309.3, 312.3
     - 1.4, 1.8
     - 173.9, 175.5
     - 1.5, 1.9
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy3``
     - enable, new sinks
     - 13, 21
     - 302.5, 311.4
     - 0.9, 2.3
     - 171.0, 175.9
     - 1.0, 2.5
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy4``
     - enable
     - 13, 13
     - 300.7, 303.3
     - 0.5, 0.5
     - 169.5, 170.9
     - 0.5, 0.6
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy5``
     - enable
     - 13, 13
     - 306.7, 310.3
     - 0.7, 0.9
     - 171.4, 173.2
     - 0.8, 1.0
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy6``
     - enable
     - 13, 13
     - 303.8, 306.1
     - 0.8, 0.9
     - 172.3, 173.4
     - 0.9, 1.0
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy7``
     - enable
     - 13, 13
     - 301.8, 304.7
     - 0.9, 1.1
     - 169.4, 170.8
     - 1.0, 1.1
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy8``
     - enable
     - 12, 12
     - 306.5, 309.1
     - 1.2, 1.3
     - 174.0, 175.4
     - 1.3, 1.4
   * - ``u_match.g_rule[3].u_cg_mask.u_icg_copy9``
     - enable
     - 13, 13
     - 302.7, 304.5
     - 0.6, 0.7
     - 171.3, 172.3
     - 0.7, 0.7


Layout
------

.. image:: layout_eco.png
   :width: 640

Placement of run r10 (``make eco1-picture``): start cells grey, the patch's
678 new cells red (the matcher's new cones and registers), the 736 spare cells
blue, macros dark. The spare flops stand in rows along the directions'
free leaves, apart from their groups' gates. The repair's 89 cells carry the
router's own names and are drawn grey. ``layout.png`` is the routed layout.

What was not run or is open
---------------------------

* Nothing of the sign-off is open, and signoff/pending is gone. ``.ci/run``
  passed on a clean clone of commit 571b9b1 with an empty HOME in 644 s.
* ``make signoff`` itself was not run as one command: its two halves ran
  side by side in two clean clones of the same commit, as the first
  paragraph says, and the ECO's clone built release 1.1's database again for
  itself.
* The ``--release`` runs read the builds of the ``--record`` runs; they did not
  build again.
* The integration notes' latency and port tables come from ``make
  eco1-view-doc RUN=r10`` on the ECO's clean clone; ``make view-check-selftest``
  was not run again.
* Power, IR drop and idle power are estimates on the SRAM model, as in run
  r8. DRC samples windows, as sign-off does.
