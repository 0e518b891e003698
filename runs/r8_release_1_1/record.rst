Run r8: local clock gates, the review fixes, and release 1.1
============================================================

Run r8 signed off release 1.1. It ran ``make signoff SIGNOFF_FLAGS=--record``
on a clean clone of commit 61ee84f, with build/ a link to an empty folder, so
every stage from synthesis to GDS and every view was rebuilt.

RTL changes
-----------

Every change has its reason in run r7's power table, which put 79% of the
standard-cell power at the workload in the clock: registers clocked at their
full rate whether they load or not (20.1 mW) and the tree (10.1 mW). The
register groups that load in under half of their cycles got local clock gates
through the wrapper, with enables from registers and the test input on
``test_mode`` (specification, Power). Every register keeps its own load
condition, so each one holds the same value in every cycle as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Commit
     - Registers gated
     - Gates
     - Flops
   * - d2f8d1b
     - transmit FIFO entries and half pair
     - 34
     - 4,456
   * - b2add7f
     - receive buffer entries, on the receive clock
     - 16
     - 2,128
   * - 080864e
     - delay buffer packing, write data and read capture
     - 16
     - 1,088
   * - 3c4d49c
     - rewrite header capture, verdict table and last fill copy
     - 6
     - 716
   * - 57eccb1, 111c502
     - matcher rules, header hold and select, verdict and read data
     - 13
     - 2,237
   * - b0a477e
     - statistics counter parts, hit counters and read data
     - 33
     - 1,553
   * - 73f5d46
     - rate monitor results and register access
     - 2
     - 211
   * - 3d17423
     - register file request, global and read registers
     - 3
     - 317

111c502 mends the matcher's select gate, which missed a load of holding
register A in the last cycle of a reset. A lockstep simulation of each old
unit against its gated copy found it, and no register differs in that
comparison after it. The locked testbench passes unchanged on the new RTL,
with the same figures (1,970 frames, 53.53 ns latency, 1,000 blocks per
1,000 cycles). No RTL change came from the review findings.

Clock tree
----------

The clock tree stage finds the four regional gates by name and every other
gate as a local one. The first layout gave each local gate a tree of its own
below it. Its registers were then clocked through the gate and two buffer
levels after the parent tree had reached the gate at leaf level, and at the
tree stage the core insertion was 442.7 ps and the skew 198.1 ps at SS. Trees
built below the gates first, so that the parent tree saw the time behind each
gate, gave 407.7 and 70.7 ps. The gate still drove a root buffer and eleven
leaves across the 59 um of a transmit FIFO entry (sub-tree delay 137 ps).
Taking the root buffer out and a stronger gate cell gave 373 ps, and moving
the gates up their parent tree loaded its upper nets until every latency rose
to about 590 ps, so that was dropped.

The stage now copies each local gate until every copy clocks at most one leaf
cluster of 24 registers, split by halves of their spread, places each copy in
an ``ICGx5_ASAP7_75t_L`` at its cluster's centre and lets it drive the cluster
directly. The gates are then the leaves of the tree above them. The first
layout of this kind met insertion and skew (340.6 and 49.6 ps, routed) but
failed the sign-off's clock pin slew at TT (69.2 ps against 60 at 142 pins).
The copies had not joined their direction's region, so the legal placement,
which keeps other cells out of a region, had put them 25 um from their
clusters on average. Each copy now joins its gate's region and lands 0.6 um
from its cluster's centre.

Review findings
---------------

1. Core skew scope. The clock report judges insertion and skew over every
   ``core_clk`` sink, through gates at any depth, and lists each branch and
   each local gate. On run r6's database the skew over every sink reads
   47.8 ps at SS (43.6 ps over the gated branches).
2. Hold at the ports. The port budgets count from the register that the
   mean-arrival helper finds nearest the mean. The flow found it before any
   parasitics were read, and over both corners at once. On run r6's extracted
   wires that register was clocked 5.4 ps after the mean at FF, so every input
   referred to it read more hold than sign-off gave it (5.2 ps against 0.3 ps
   on ``scan_in[11]``). The driver (``BUFx2_ASAP7_75t_L``), the 4 fF load and
   the input slew are the same as sign-off's. Each corner and mode is now a
   scene of its own, and the stages read the constraints again once the
   parasitics are in. What is left comes from extraction, where the router's
   extractor gives about 15% more capacitance on signal nets.
3. DRC at pin access. Rule V0.M1.AUX.3 flags a contact that is flush with its
   M1 on no side. The cells put contacts under parts of their pins one track
   wide (18 nm), and the router reached such a part with M1 from both sides.
   Whether it does depends on where the M1 tracks fall on the cell, set by the
   mirroring and the site position, so master and orientation alone do not
   find the cells. The router now keeps its M1 vias inside the pins
   (``VIA_IN_PIN_MIN_LAYER``, ``VIA_IN_PIN_MAX_LAYER``), and a query after
   each detailed route stops the stage on any pin reached with M1 from both
   sides of such a part. On run r6's layout the query flags 39 pins, among
   them the two named cells and four more markers that lay outside the
   sign-off deck's sampled windows. On run r8's it flags none.
   ``ECO_FLIP_CELLS`` and its code are gone.
4. Random start state. Both failures were bench faults, so no RTL changed. A
   reset port held low from time 0 gives the simulator no falling edge, so a
   reset synchronizer kept its random start until the first edge of its
   clock, and the transmit FIFO bench also counted overflow and underflow
   pulses before the reset had acted. The benches now lower their resets
   after time 0, and ``make unit`` runs every bench from a random start state
   at three seeds. The register port's ``reg_ack`` keeps its value up to the
   first ``cfg_clk`` edge of a reset, which the interface now states.

Power
-----

The standard cells take 21.48 mW at the workload (TT), against 38.16 mW in
runs r6 and r7, so the goal of at most 30.5 mW is met with 9.0 mW to spare.
The specification's plan expected about 22 mW. The macros stay at 48.51 mW
(a model estimate, outside the goal), since their chip enable was already
raised only on a real access. The gates' open rates in the workload are in
``gate_rates.tsv``.

.. list-table:: Standard-cell power by kind, before and after (TT, mW)
   :header-rows: 1

   * - Kind
     - r7 (release 1.0)
     - r8
   * - register clock pins (estimate)
     - 20.12
     - 6.94
   * - register data (estimate)
     - 3.13
     - 3.43
   * - clock tree buffers and gates
     - 10.08
     - 6.13
   * - combinational
     - 4.78
     - 4.92
   * - leakage
     - 0.06
     - 0.06
   * - standard cells
     - 38.16
     - 21.48

The units' rows before and after are in run r7's table and in this run's
(``power_table.rst``). The transmit FIFOs fell from 3.83 and 3.78 mW to 1.34
and 1.27 mW, the matcher from 2.92 to 0.22 mW and the statistics from 1.99
to 0.04 mW. The delay line of the rewrite stage, which we did not gate, is now
the largest single group (1.49 mW a direction).

.. include:: power_table.rst

Sign-off
--------

Sign-off lines (abridged)::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  crossings    21 of 21 items passed
   PASS  clocks       34 of 34 items passed
   PASS  power        7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  faults       10 of 10 items passed
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fcj_lane: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - r6
     - r8
   * - Standard-cell power at the workload (mW)
     - 38.16
     - 21.48
   * - Power at TT, macros included (mW, estimate)
     - 86.7
     - 70.0
   * - Worst setup slack (ps)
     - +32.1
     - +28.1
   * - Worst hold slack (ps)
     - +0.3
     - +5.6
   * - Core insertion and skew over every core sink, SS (ps)
     - 312.5 and 47.8
     - 334.8 and 54.5
   * - Receive and transmit skew, SS (ps)
     - 17.4
     - 28.8
   * - Gray-bus skew, SS (ps)
     - 102.3
     - 92.4
   * - Latency at D = 0 (ns), throughput (blocks per 1,000 cycles)
     - 53.5, 1000
     - 53.5, 1000
   * - Idle standard-cell power ratio (estimate)
     - 7.7%
     - 9.8% (2.11 of 21.48 mW)
   * - IR drop, VDD and VSS
     - 1.03% and 1.02%
     - 0.88% and 0.90%
   * - Synthesized and placed cells
     - 58,266 and 68,203
     - 59,883 and 72,985
   * - Die area (um2) and starting utilization
     - 29,719.3 and 54.2%
     - 29,719.3 and 54.5%
   * - Final utilization (cells, taps and macros)
     - 58.0%
     - 59.6%
   * - Coverage, lines and branches
     - 99.5% and 98.1%
     - 99.3% and 97.6%
   * - Mutants caught, all modules and control logic
     - 26 of 30 and 19 of 20
     - 27 of 30 and 16 of 20
   * - Faults caught
     - 10 of 10
     - 10 of 10
   * - SLVT share
     - 0.0%
     - 0.0%

The insertion and skew at each local gate, at SS and FF, are in the clocking
note. Behind the local gates the latest register is clocked at 316.0 ps at
SS (``u_regs.u_cg_read``), and the widest spread behind one gate is 28.6 ps
(``u_dir_a.u_tx_fifo.g_entry[11].u_cg_entry``, eight cells). The latest core
sink is an SRAM clock pin of direction A (334.8 ps) and the earliest a
register behind a transmit FIFO entry's gate (280.3 ps).

Worst paths at SS and FF (sign-off's timing)::

   func   SS  setup  +73.8 ps  u_idle.enable_last_q[1] -> u_stats.g_direction[1].g_counter[5].low_q[31]
   func   SS  hold   +15.7 ps  u_dir_b.u_rewrite.line_words_q[9][0] -> u_dir_b.u_delay_buf.g_capture[1].capture_q[24] (SI)
   func   FF  setup  +292.5 ps trig_in[5] -> u_trig.trig_in_q[5]
   func   FF  hold    +5.6 ps  u_dir_b.u_tx_fifo.g_entry[11].data_q[60] -> u_dir_b.u_tx_fifo.g_entry[3].data_q[63] (SI)
   shift  SS  setup  +28.1 ps  tx_rst_n -> u_dir_b.u_tx_fifo.plain_q[104] (bounded delay of 1 ns)
   shift  SS  hold   +15.7 ps  u_dir_b.u_rewrite.line_words_q[9][0] -> u_dir_b.u_delay_buf.g_capture[1].capture_q[24] (SI)
   shift  FF  setup  +475.9 ps tx_rst_n -> u_dir_a.u_tx_fifo.plain_q[62]
   shift  FF  hold    +5.6 ps  u_dir_b.u_tx_fifo.g_entry[11].data_q[60] -> u_dir_b.u_tx_fifo.g_entry[3].data_q[63] (SI)

The worst setup in func mode at SS now ends at a statistics counter fed from
the idle control's region flag, a path that the gates' enables lengthened.
The worst hold is a scan path between two FIFO entries, now on different gate
cells.

The flow's and sign-off's hold at the ten worst input-port paths (finding 2):

The flow's figure comes from the ECO stage's session (both corners, each mode
and corner a scene of its own, constraints read again on the extracted wires),
and sign-off's from its own session for each mode and corner. All ten are at
FF; the ten-th place is a tie between the two modes. The largest difference is
+2.0 ps (``rxa_cw``, flow 10.47 ps, sign-off 8.47 ps), and over sign-off's 40
worst port pairs +2.15 ps, inside the flow's 5 ps hold margin.

.. list-table:: Hold slack at the worst input-port paths of run r8, ECO-stage timing vs sign-off
   :header-rows: 1

   * - Port
     - Endpoint
     - Mode
     - Corner
     - Flow (ps)
     - Sign-off (ps)
   * - ``rxa_data[31]``
     - ``u_dir_a.u_rx_eb.pin_data_q[31]$_DFF_P_/D``
     - shift
     - FF
     - 7.08
     - 6.27
   * - ``rxa_data[33]``
     - ``u_dir_a.u_rx_eb.pin_data_q[33]$_DFF_P_/D``
     - shift
     - FF
     - 6.54
     - 6.73
   * - ``rxa_data[0]``
     - ``u_dir_a.u_rx_eb.pin_data_q[0]$_DFF_P_/D``
     - shift
     - FF
     - 8.38
     - 7.27
   * - ``rxa_data[57]``
     - ``u_dir_a.u_rx_eb.pin_data_q[57]$_DFF_P_/D``
     - shift
     - FF
     - 7.98
     - 8.37
   * - ``rxa_cw``
     - ``u_dir_a.u_rx_eb.pin_cw_q$_DFF_P_/D``
     - shift
     - FF
     - 10.47
     - 8.47
   * - ``rxa_data[71]``
     - ``u_dir_a.u_rx_eb.pin_data_q[71]$_DFF_P_/D``
     - shift
     - FF
     - 8.60
     - 8.71
   * - ``rxa_data[39]``
     - ``u_dir_a.u_rx_eb.pin_data_q[39]$_DFF_P_/D``
     - shift
     - FF
     - 8.88
     - 9.02
   * - ``rxa_data[106]``
     - ``u_dir_a.u_rx_eb.pin_data_q[106]$_DFF_P_/D``
     - shift
     - FF
     - 9.51
     - 9.08
   * - ``rxa_data[42]``
     - ``u_dir_a.u_rx_eb.pin_data_q[42]$_DFF_P_/D``
     - shift
     - FF
     - 9.96
     - 9.19
   * - ``reg_addr[13]``
     - ``u_reg_port.addr_pin_q[13]$_DFF_P_/D``
     - func
     - FF
     - 10.87
     - 9.35
   * - ``reg_addr[13]``
     - ``u_reg_port.addr_pin_q[13]$_DFF_P_/D``
     - shift
     - FF
     - 10.87
     - 9.35

.. image:: layout.png
   :width: 600

The project's own checks after the sign-off::

   check_floorplan: build/fcj_lane/8_detail_place.def, 3381 checks passed, 0 failed
   XCHECK PASS
   SCAN PASS
   FIGURE clock core_insertion_ps=334.8 core_skew_ps=54.5 io_skew_ps=28.8 gray_skew_ps=92.4 gray_buses=8 local_gates=751
   clock report: every limit met
   FIGURE clock_fast core_insertion_ps=186.4 core_skew_ps=27.9 io_skew_ps=22.4 gray_skew_ps=33.7 gray_buses=8 local_gates=751
   cells of build/fcj_lane/11_eco.def: 72985 (LVT 21758, RVT 51227, SLVT 0)
   FIGURE cell_mix slvt_share_pct=0.0 start_utilization_pct=54.5 outline_ratio=1.485
   workload        58000    69.9869    48.5061    21.4809
   idle             4800    18.0566    15.9468     2.1098
   FIGURE idle_power_ratio_pct 9.8
   unit: all 9 benches passed

What went unchecked: the DRC deck ran on 66 of the die's 330 windows, as the
sign-off command samples them, and its stock markers are not counted (29,359
in 15 rules). The pin-access query covers rule V0.M1.AUX.3 over the whole die.
The macros are black boxes to DRC and LVS; their power is a model, so power,
IR drop and the idle ratio are estimates; the kit has no antenna rules. The
split of register power into clock and data rests on run r7's clock share per
unit of Liberty energy. The check that stops a route stage on a pin reached
from both sides was seen to flag 39 pins on run r6's layout in a separate
session, not inside a stage.

Release run
-----------

``signoff run signoff/fcj_lane.toml --release`` then ran on the same build,
from the clone brought to commit 57bc698 (the recorded figures and this
record, nothing that the build reads), with nothing open and tb/pending
empty::

   PASS  faults       10 of 10 items passed
   PASS  record       24 of 24 items passed
   SIGNOFF PASS fcj_lane: 31 passed; not applicable: frozen, antenna, levels

Release 1.1 is declared from commit 61ee84f.

