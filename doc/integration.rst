Integration notes
=================

The lane is delivered as a hard block, ``fcj_lane``, of 210.06 x 141.48 um in
ASAP7. Four lanes sit side by side on the exerciser ASIC, one for each in-line
port pair. This note gives what the chip needs to place, feed, clock and time
the block, and which views it gets.

Changes in release 1.5
----------------------

Release 1.5 repairs one defect of release 1.4's rewrite stage
(specification, Verdicts and the matcher, as it now stands): a frame that
takes the tag of a header held behind a forced-shut gate keeps its own
verdict, also when its own header reaches the matcher before the held
verdict has left it. No port, register or timing rule of the interface
changes.

The block is laid out again from RTL. The abstract is byte for byte release
1.4's: the outline and every pin stand where they stood. The three Liberty
files are new. Against release 1.4's, the mean latency at SS of
``core_clk`` is 4.4 ps later, of ``rxa_clk`` 12.0 ps later, of ``rxb_clk``
22.8 ps earlier, of ``tx_clk`` 14.3 ps later, and of ``cfg_clk`` 0.6 ps
later. The 736 spare cells are placed again, in the same groups, and none is
in use. The tables of clock latency, port timing and spare groups come from
run r14's database.

Changes in release 1.4
----------------------

Release 1.4 repairs six defects of the stream path and the matcher that
release 1.3 had (specification and interface, as they now stand): a receive
reset with the link up counts no underflow, every SOF received ends a frame
left open, a frame that starts in the EOF block of an aborted frame is sent,
every field of a verdict comes from one ACTION word, a verdict held behind a
forced-shut matcher gate never lands on a later frame, and the transmit FIFO
no longer runs a frame dry after a restart on a single entry. STATUS bits 6
and 7 now stay set while a receive buffer's core side is held in reset.

The block is laid out again from RTL, so every view is new, the abstract
included. The outline, the pin edges, layers and order are release 1.3's, but
the 270 pins of direction B's band (``rxb_*`` on the east edge and ``txb_*``
on the west) stand 0.192 um higher, since direction A's region grew with the
repairs. The 736 spare cells are placed again, in the same groups, and none is
in use (Spare cells). Against release 1.3's Liberty, the mean latency at SS of
``core_clk`` is 0.8 ps earlier, of ``rxa_clk`` 17.6 ps earlier, of
``rxb_clk`` unchanged and of ``tx_clk`` 20.8 ps earlier, and ``cfg_clk`` moves
by 0.2 ps.

Changes in release 1.3
----------------------

Release 1.3 adds the spent mark of the jam limit on ``trig_out`` lines 4 to 7
(the interface's Trigger bus), as a metal-only ECO on release 1.2's routed
database. No cell was added, removed, moved or resized, and the fill stays,
so the base layers, the outline, the pins and the clock tree are release
1.2's and the abstract is unchanged. The change used 71 of release 1.2's 736 spare
cells, and the capture block on the trigger bus sees the mark
in the same cycle as the last verdict's pulse on line ``i``. Software that
watches the marks leaves TRIG_SW bits 7:4 at 0 while a limited rule is armed.

The three Liberty files are rebuilt from the ECO's layout. Against release
1.2's, the earliest and latest latency of ``rxb_clk`` move 0.3 ps later at SS
(0.2 ps at TT, 0.1 ps at FF), the earliest of ``core_clk`` 0.2 ps later at SS
and 0.1 ps at TT, and every other figure by less than 0.1 ps, since new wires
run beside some clock nets.

Changes in release 1.2
----------------------

Release 1.2 adds a jam limit to each rule of the matcher (the interface's
ACTION register), as a functional ECO on release 1.1's routed database. No
start cell moved, and the outline, pins and clock tree are those of release
1.1, so the abstract is unchanged. The three Liberty files are rebuilt from
the ECO's layout. The ECO also places 736 spare cells over the block (Spare
cells), so that a later fix can be made in metal alone.

The new flops hang on existing leaves of the clock trees, so the latency from
each clock pin moves a little. Against release 1.1's Liberty, run r10's moves
every clock pin's earliest and latest latency (``min_clock_tree_path`` and
``max_clock_tree_path``) by at most 0.5 ps at SS, TT and FF, except the
earliest of ``core_clk``, which is 2.6 ps earlier at SS and 1.4 ps earlier at
TT. Power at the workload is in the run record of r10.

Changes in release 1.1
----------------------

Release 1.1 adds local clock gates below the regional ones, so that register
groups that rarely load are no longer clocked in every cycle. The clock tree
stage copies the 123 gates of the RTL into 751 gate cells, each of which clocks
at most 24 registers. The outline, the pins and the abstract are those of
release 1.0, but the three Liberty files are rebuilt from the new layout and
replace the old ones. The deeper trees move the latency from the clock pins
(Clocks). The mean arrival of ``core_clk`` is now 12.2 ps later at SS and
7.5 ps later at FF, and the clock of the trigger bus's far end must follow it.
The receive clocks arrive 15 to 23 ps later at SS, ``tx_clk`` 4.2 ps later,
and ``cfg_clk`` within 1 ps of release 1.0. At the workload the standard cells
take 21.5 mW at TT (run r8), down from 38.2 mW in release 1.0 (run r7). The
block as a whole takes 70.0 mW, an estimate, because 48.5 mW of it comes from
the SRAMs' model (Estimates).

Hand-off views
--------------

``make handoff`` builds every view from the final layout, the database after
the routing ECO that sign-off reads, into build/fcj_lane/handoff/. Each
corner's Liberty and SPEF come from a timing session of their own, so that the
fast model carries the fast clock-to-output. The corners are those of the
ASAP7 libraries: SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V
and 0 C.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corners
     - Use
   * - Layout
     - ``fcj_lane.gds``
     - one
     - the routed block with the standard cells' layout merged in, where the
       twelve ``fakeram7_256x34`` macros stay empty cells, since the platform
       ships no layout of them
   * - Abstract
     - ``fcj_lane.lef``
     - one
     - placement and routing at the top
   * - Timing model
     - ``fcj_lane_ss.lib``, ``fcj_lane_tt.lib``, ``fcj_lane_ff.lib``
     - SS, TT, FF
     - the routed block in mission mode as one cell
   * - Netlist
     - ``fcj_lane.v``
     - one
     - timing and simulation, without supplies and physical cells
   * - Netlist for LVS
     - ``fcj_lane_pg.v``
     - one
     - with ``VDD`` and ``VSS`` on every cell, taps, fill and decaps included
   * - Parasitics
     - ``fcj_lane_ss.spef``, ``fcj_lane_tt.spef``, ``fcj_lane_ff.spef``
     - SS, TT, FF
     - flat timing of the chip with the netlist
   * - Constraints
     - ``fcj_lane_func.sdc``, ``fcj_lane_shift.sdc``
     - one
     - the block's own constraints of both modes, written out as sign-off
       reads them

The abstract and the three Liberty files of release 1.5 are also committed
in views/. Their first line says that ``make handoff`` wrote them, and the
sign-off checks that they equal the ones just built. After a change of the
layout, ``make update-views`` copies the new ones there to be committed.
Release 1.4's abstract, which is release 1.5's, and its Liberty stand in
views/release_1_4, release 1.3's abstract, which releases 1.1 and 1.2 share,
and its Liberty in views/release_1_3, and the Liberty of releases 1.2 and 1.1 in
views/release_1_2 and views/release_1_1. GDS, netlists, SPEF and constraints
are built and never committed.

ASAP7 has one set of extraction rules, so the three SPEF files carry the same
parasitics and the corners differ in their libraries alone. The constraints
name the register that the trigger bus and register port budgets count from.
That register is chosen on the routed tree at SS, whereas sign-off chooses it
at each corner from the source constraints.

Placement at the top
--------------------

Port A's PHY must abut the west edge and port B's the east edge. The receive
and transmit buses are registered at our pins, and their budgets (1,060 ps
from the clock at our pin) assume that the PHY's wires run straight to those
edges. The trigger bus and the register port leave on the north edge. The core
clock, transmit clock, their resets and the scan ports enter on the south edge,
with the core clock at its centre, where our trunk starts.

The abstract blocks M1 to M7 over the whole die, so the chip routes over the
block on M8 and M9 only. Its signal pins are 0.024 um wide and reach 0.084 um
into the die, four tracks apart (0.192 um). Positions below count from the
die's south-west corner, in order along the edge, on the LEF of run r8, where
every pin lies as in run r6.

.. list-table:: Pin map
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order
     - From (um)
     - To (um)
   * - West
     - M4
     - ``rxa_clk``, ``rxa_rst_n``, ``rxa_valid``, ``rxa_cw``, ``rxa_data[0:131]``
     - y 16.3
     - y 42.2
   * - West
     - M4
     - ``txb_ready``, ``txb_cw``, ``txb_data[0:131]``
     - y 99.4
     - y 125.0
   * - East
     - M4
     - ``txa_ready``, ``txa_cw``, ``txa_data[0:131]``
     - y 16.5
     - y 42.0
   * - East
     - M4
     - ``rxb_clk``, ``rxb_rst_n``, ``rxb_valid``, ``rxb_cw``, ``rxb_data[0:131]``
     - y 99.2
     - y 125.2
   * - North
     - M5
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_req``, ``reg_write``, ``reg_ack``,
       ``reg_addr[0:15]``, ``reg_wdata[0:31]``, ``reg_rdata[0:31]``
     - x 38.0
     - x 54.1
   * - North
     - M5
     - ``trig_in[0:7]``, ``trig_out[0:7]``
     - x 155.9
     - x 158.8
   * - South
     - M5
     - ``test_mode``, ``scan_en``, ``scan_in[0:15]``, ``scan_out[0:15]``
     - x 47.8
     - x 54.1
   * - South
     - M5
     - ``core_rst_n``, ``core_clk``, ``tx_clk``, ``tx_rst_n``
     - x 104.8
     - x 105.4
   * - Top
     - M7
     - ``VDD`` (10 straps), ``VSS`` (10 straps)
     - x 3.9
     - x 200.4

Clocks
------

All five clocks are asynchronous to each other, and every crossing inside the
block is synchronized. The sign-off checks the block at the periods and with
the uncertainties below. The period is the shortest that the chip may deliver,
and the uncertainty is what the clock's jitter may take of it.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period timed
     - Source
     - Setup and hold uncertainty
   * - ``core_clk``
     - south, centre
     - 1.000 ns
     - the chip's PLL
     - 30 and 10 ps
   * - ``rxa_clk``, ``rxb_clk``
     - west and east, with their data
     - 2.3527 ns (425.0 MHz + 100 ppm)
     - recovered by each PHY
     - 70 and 10 ps
   * - ``tx_clk``
     - south, centre
     - 2.3529 ns (425.0 MHz)
     - transmit reference
     - 70 and 10 ps
   * - ``cfg_clk``
     - north
     - 20 ns
     - management controller
     - 400 and 10 ps

The Liberty gives each clock pin its latency to the registers
(``min_clock_tree_path`` and ``max_clock_tree_path``), without derate. With
the block's 5% derates they come to the figures below, from the clock pin, on
run r14's database, release 1.5's (``make view-doc RUN=r14``). The mean is that of early and late arrival over the
clock's flops, from which the trigger bus and register port budgets count.

.. include:: latency.rst

The clocking note gives the trees and their skew. Its insertion figures are
larger, because sign-off's constraints drive each clock pin through a
``BUFx2_ASAP7_75t_L`` model, which the views leave out.

Resets
------

Each clock domain has its own active-low reset. A reset is asserted
asynchronously and released inside the block through a reset synchronizer
after two edges of its clock. A reset of one side of a FIFO or handshake is
carried to the other side. Each reset may be applied and released at any time,
alone or with the others, as long as it stays low for its minimum time.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 100 ns
     - all core logic; carried to the write sides of both receive buffers, the
       read sides of both transmit FIFOs, the receive sides of the rate
       monitor and the cfg side of the register port
   * - ``rxa_rst_n``, ``rxb_rst_n``
     - 20 ns
     - the receive pin registers, buffer write side and rate monitor receive
       side of that direction; carried to the core side of that buffer and of
       that rate monitor
   * - ``tx_rst_n``
     - 20 ns
     - both transmit read sides, the scrambler and the cadence counter; carried
       to the write sides of both transmit FIFOs
   * - ``cfg_rst_n``
     - 100 ns
     - the cfg side of the register port; carried to its core side

``core_clk``, ``tx_clk`` and ``cfg_clk`` must run during their resets, and
``tx_clk`` must also run through a core reset. A receive clock may be stopped
during its reset, since the two edges of the release clear it when it returns. If
``tx_clk`` is stopped across a core reset, the underflow count of the cut
handshake can arrive after the reset, and the underflow counters then read one
event high. In test mode each reset synchronizer passes its port straight
through.

The chip times the resets as asynchronous inputs, as the block's constraints
do, with a 1 ns bound from the pin to the synchronizers inside and no hold
check. The Liberty's setup arcs from the reset pins then need not be met
against a clock edge.

Transmit ready
--------------

The PHY may hold ``txa_ready`` or ``txb_ready`` low for at most 5 edges of
``tx_clk`` in any 1,000 consecutive edges, in one run or spread out, for a
received stream whose frames carry at most 2,112 payload bytes and whose every
gap between frames holds at least two fill blocks that no jam rule gives an
R_RDY. The interface document states the pattern (Khella-FCJ lane interface,
Transmit port) and the specification derives it (Transmit side, FIFO sizing).
Within it the transmit FIFO neither overflows nor runs empty inside a frame,
with one block of headroom at the upper end. Six low edges in a row inside a
frame can overflow the FIFO when the receive clock is 200 ppm fast against
``tx_clk``.

What the chip must provide
--------------------------

* The PHYs abut their edges, launch the receive data 1,060 ps after the edge
  of the clock that they forward with it, and take the transmit data within
  1,060 ps of the ``tx_clk`` edge at our pin, with no hold time.
* ``tx_clk`` runs at all times, through core and transmit resets, and so do
  ``core_clk`` and ``cfg_clk`` during their resets.
* ``tx*_ready`` keeps to the pattern above.
* The far ends of the trigger bus (the capture block) and of the register port
  (the management controller) are clocked at our mean arrival, which is
  238.5 ps after the ``core_clk`` pin at SS and 144.4 ps at FF, and 74.0 ps
  and 46.8 ps after the ``cfg_clk`` pin. Any skew between a far end and that
  arrival comes out of the chip's 550 ps (trigger bus) or 10 ns (register
  port) each way.
* ``test_mode`` and ``scan_en`` are 0 in function. The Liberty has no arcs on
  them and describes mission mode only.
* The chip's timing applies to the block the derates that the block was signed
  off with (5% early and late on cells and nets) and its own clock
  uncertainty. The Liberty leaves uncertainty out of its checks and derates
  out of its delays, as the next section shows.
* Every input's transition stays within the Liberty's ``max_transition`` and
  every output's load within its ``max_capacitance``. Sign-off timed the ports
  with a ``BUFx2_ASAP7_75t_L`` driver and a load of 4 fF.
* The chip's grid feeds every ``VDD`` and ``VSS`` strap of the abstract.

Port timing against the Liberty
-------------------------------

The Liberty's setup, hold and clock-to-output at SS were set beside the
routed timing of the same ports, from a timing session on the final layout
with the SS SPEF and the same constraints as the Liberty (the mission
constraints without port drivers). Every figure counts from the clock edge at
its pin, for an ideal edge at each pin and the port's 4 fF load. The table
comes from ``make view-check`` on run r14's database (release 1.5's, written
out by ``make view-doc RUN=r14``). For each group it
gives the port whose routed figure is worst, and the widest residual over all
ports of the group.

.. include:: port_timing.rst

The Liberty differs from the routed timing in two ways, both on purpose. Its
setup and hold checks leave out the clock uncertainty (30 ps of setup on
``core_clk``, 70 ps on the receive and transmit clocks, 400 ps on ``cfg_clk``,
and 10 ps of hold on each), since the chip adds its own. Its clock-to-output
arcs and clock tree paths carry no derate, since the chip's timing derates
them as cell delays, while the checks already hold the block's derates. With
the uncertainty added and the 5% derates applied, the Liberty meets the routed
timing within the check's 1.0 ps on run r14's database. The rest is the interpolation of
the output tables at the port's own capacitance and the 4 fF load (on run
r8's database, 11.4 fF at ``txa_data[51]``, whose residual was the widest).
The same check passes at TT and FF on run r14's database, and the TT Liberty
set against the SS timing failed it there, with 1,261 figures more than
1.0 ps off (``make view-check-selftest``).

Sign-off's own constraints add a ``BUFx2_ASAP7_75t_L`` driver at each input,
which the views leave out, so that the chip counts its own drivers alone. On
run r8's database that driver takes 25.1 ps at the ``core_clk`` pin and
18.7 ps at ``trig_in[0]`` at SS with the late derate, besides its slower edge
(a transition of 64 ps and 48 ps, where the views assume an ideal one).

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``. Its feed points
are the ten ``VDD`` and ten ``VSS`` straps on M7, 0.544 um wide at a pitch of
21.6 um, which run from y 2.15 to 139.33 um. They are the supply pins of the
abstract, where the chip's grid lands from M8. Inside, the straps reach the
M6 and M5 straps and the M1 and M2 rails, and a macro grid on M5 joins the
SRAMs' M4 supply pins.

The specification limits the block's own IR drop to 3% of each rail, and this
is its share of the chip's budget, since the drops of the levels add. With
ideal supplies at all twenty straps, the block uses 0.88% of ``VDD`` (6.2 mV)
and 0.90% of ``VSS`` (6.3 mV) at the workload's 70.0 mW at TT, of which the
SRAMs' model gives 48.5 mW. These are sign-off's power and IR checks of run
r8. The drop of the chip's grid down to our straps comes on top, and a strap
left unfed raises the block's own.

Estimates
---------

The delay-buffer SRAMs have only a typical Liberty view, which every corner
reads with a 10% derate in place of 5%. The figures that rest on it are
estimates: the SRAM paths inside the block at SS and FF (the read path into
the capture flops of the pin channels, and hold into the SRAM inputs), and
with them the block's own slack; the latest ``core_clk`` latency at SS and TT,
which ends at an SRAM clock pin (``max_clock_tree_path`` of ``core_clk`` in
those two Liberty files, while at FF it ends at a transmit FIFO flop); and the
power, IR drop and idle power, which take the specification's 1.2 mW for each
macro. The port figures of the Liberty pass through no SRAM. The GDS holds no
layout of the SRAMs, so DRC and LVS do not cover them.

Spare cells
-----------

Every spare group holds gates with a tie cell at the group's place, and two
scan flops with a tie cell of their own beside the driver of their clock leaf.
The inputs of every spare gate and the data input of every spare flop are tied
low by a tie cell, and the outputs are open. The spare gates and tie cells are
marked dont_touch in the database, and a fix that uses one must clear that
first. Each spare flop is clocked by a leaf of its region's tree that no local
gate drives, so it clocks in every cycle of the region's clock, and sits in a
scan chain of that clock, so scan reaches it. The table gives the centre of
each group's gates and of its flops, and the clock leaf of its flops.

.. include:: spares.rst

Test
----

``test_mode`` and ``scan_en`` must be 0 in function. In scan shift both are 1
and every clock runs at up to 100 MHz. There are sixteen chains from
``scan_in[i]`` to ``scan_out[i]``, each inside one clock domain. The chains
invert (the scan flop has an inverting output), which the pattern generator
must know. Shift is timed at the chip with the netlist, the SPEF and
``fcj_lane_shift.sdc``, since no Liberty is written for it.

The chains hold every flop of the block except the 34 flops of the 17 reset
synchronizers (``stage_q1`` and ``stage_q2`` of each instance below). These
flops are cleared asynchronously, and the scan swap replaces plain flops only,
so they stay as they are and are on none of the sixteen chains.

.. list-table:: Reset synchronizers, on no scan chain
   :header-rows: 1

   * - Instances
     - Clock
     - Synchronizers
   * - ``u_rst_core``
     - ``core_clk``
     - 1
   * - ``u_dir_*.u_rx_eb.u_core_reset``
     - ``core_clk``
     - 2
   * - ``u_dir_*.u_rx_eb.u_rx_reset``
     - ``rxa_clk``, ``rxb_clk``
     - 2
   * - ``u_dir_*.u_tx_fifo.u_write_reset``
     - ``core_clk``
     - 2
   * - ``u_dir_*.u_tx_fifo.u_read_reset`` and ``u_tx_reset``
     - ``tx_clk``
     - 4
   * - ``u_rate.g_port[*].u_rst_core``
     - ``core_clk``
     - 2
   * - ``u_rate.g_port[*].u_rst_rx``
     - ``rxa_clk``, ``rxb_clk``
     - 2
   * - ``u_reg_port.u_rst_core``
     - ``core_clk``
     - 1
   * - ``u_reg_port.u_rst_cfg``
     - ``cfg_clk``
     - 1

In test mode each synchronizer passes its reset port straight through, so scan
neither loads nor observes these flops. The stuck-at faults of the reset
release paths (the two flops, their clear and the multiplexer input that takes
the second flop in function) are therefore not covered by scan and need a test
of their own, for example a reset test at the tester that applies and releases
each reset port in function mode and checks what that reset clears.
