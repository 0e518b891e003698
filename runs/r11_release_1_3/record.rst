Run r11: release 1.3, the spent mark as a metal-only ECO
========================================================

Run r11 built the spent mark of the jam limit (specification, Spent mark) into
release 1.2's routed database in metal only, on release 1.2's spare cells,
and signed the result off with its own configuration,
``signoff/fcj_lane_eco2.toml``. The ECO 2 database was built and signed off
in the development build, on release 1.1's and release 1.2's databases as run
r10 had built them from commit 00e7b47 (their inputs are unchanged since). A
clean clone of commit e5fbfa9 ran ``make signoff SIGNOFF_FLAGS=--record``
with build/ a link to an empty folder: release 1.1's and release 1.2's
databases were rebuilt and both signed off, while its ECO 2 half, which
carried two faults found later in the run (below), was stopped. The
one-command sign-off of all three configurations from a clean checkout, and
the ``--release`` runs, are run r12's (its record), which rebuilt this run's
ECO 2 database byte for byte and signed off release 1.3.

The change
----------

In the four-rule build, ``trig_out`` line ``4+i`` pulses for the verdict of
rule ``i`` that takes the last count of a limited arming, in the same cycle as
that verdict's pulse on line ``i``. The change was put to a reviewer before
the RTL (design review, rows 32 to 44), whose high finding, a TRIG_SW pulse
that looks exactly like a mark, is settled in the interface and brought back
by a fault entry. The second patch in eco/ holds the RTL change (the
matcher's ``hit_last``, qualified in the lane by the matcher's gate of the
last edge and ORed into the trigger register), the model's marks, the lane
bench's mark checks with the stop, flushed, late and swept cases, and the
matcher unit bench's cases (verification plan, The spent mark).

Synthesis of the copy of both patches gave 59,609 cells and 18,401 registers.
Of 19,574 endpoints present in both synthesized netlists, 4 changed, the D
inputs of ``u_trig.trig_out[4]`` to ``[7]``, and no register is added.

The mapped patch
----------------

``scripts/eco_spare_map.py`` took each endpoint's new function over the
registers and ports of release 1.2's routed netlist (34 leaves each) as an
exact decision diagram, with every net of that netlist over the same leaves
(777 to 787 nets). Nets whose driver had under 100 ps of setup slack in
release 1.2's layout were left out, and of the nets that carry one function
the one whose driver is nearest the endpoint's register was taken. The function was decomposed into AND and
OR steps over those nets, each run of like steps became a balanced tree of
NAND2 and NOR2 built from the earliest input up, and the root's complement
became an OR2 where the root drove nothing else. The patched routed netlist
was then proved equal to the new synthesized netlist at all 19,574 common
endpoints by SAT sweeping. Each endpoint's function is, per rule, the old D
net ORed with an AND of existing nets: the core reset's buffered net, the
ACTION write's address decode for that rule, the rule's count-bit and limit
nets of the matcher and the live hit's rule decode.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Existing nets used
     - Gates of its tree
   * - ``trig_out[4]`` D
     - 7
     - 8
   * - ``trig_out[5]`` D
     - 9
     - 11
   * - ``trig_out[6]`` D
     - 10
     - 9
   * - ``trig_out[7]`` D
     - 6
     - 8

The trees' 36 gates (20 NAND2, 8 of them on AOI22 and OAI22 spares with two
inputs left on the tie, 7 NOR2, 1 OR2 and 8 inverters) took the spares nearest
the trigger bus's registers, the roots first. An input whose driver was more
than 10 um from its gate came through a spare buffer beside that driver: 11
buffers, 10 XOR2 with one input on the tie and 7 inverter pairs, 35 cells. So
the ECO used 71 of the 736 spares in 16 groups; the integration notes list
each one (group, cell, function, input and output nets). The 71 new nets have
2,621 um of wire, the longest a buffered count-bit net of rule 3 (129.1 um);
each one's routed length is in the stage's ``eco_metal_nets.tsv``.

The layout
----------

``flow/eco_metal.tcl`` connected 174 pins of 75 cells (the 71 spares and the
four registers' D pins) in place of the spares' ties, with no cell added,
removed, moved or resized and the fill left in place, and took the wires off
the 44 existing nets whose pins changed. ``scripts/def_hold.py`` moved the
wires of every other net into special wires of a scratch database,
``flow/eco_metal_route.tcl`` routed the 115 changed nets there with no net
giving way and no violation left, and the changed nets' wires were spliced
back into the database, whose supply pins stay last so that the abstract is
release 1.1's. The spliced database was extracted and timed by
``flow/eco_metal_report.tcl``.

::

   pins connected: 174, on 75 cells (71 spares)
   nets changed: 115, wires taken off 44
   held nets that gave way: 0
   0 antenna violations
   def_hold: the wires of 115 nets spliced in, 0 of them held nets that gave way

Layouts that failed on the way
------------------------------

Each was built on release 1.2's database in the development build and judged
by the stage's timing on the extracted layout, then by sign-off.

* A chain of two-input gates per endpoint, on the existing nets of best cover
  (21 spares). Setup -75.9 ps at SS on a start path of the matcher
  (``hit_rule[1]`` to ``vrd_b_count[3]``): a tap on the rule's lowering net,
  driven by an AND5x1, took a long branch to a spare and slowed that net by
  85 ps.
* Spare buffers beside the drivers of far taps (48 spares). The buffer beside
  the AND5x1 was still 15 to 25 um away, and setup stayed at -68.9 ps, with
  two mark paths failing as well.
* Nets under 100 ps of slack left out (65 spares). The start paths were
  whole again, but the chains of up to 9 gates hopped between groups 30 um
  apart, about 90 ps a stage: the mark paths missed by 431.8 ps.
* Balanced trees: -385.4 ps, since the late ACTION-write decode still met six
  gates spread over five groups.
* Trees ordered by arrival, every gate queried at the endpoint's register,
  the OR of the old D net hoisted to the root, and AOI22 and OAI22 as NAND2:
  -54.4 ps, on a root inverter in a far group and a tap buffer 35 um off its
  driver.
* The roots first, XOR2 spares as buffers and an OR2 in place of a root NOR2
  and inverter: setup +1.4 ps and the mark paths +75.3 ps in the flow's
  timing. Its sign-off (in the development build) failed the frozen goal:
  ``nets_rerouted`` 4,001, at most 240. The router had moved or patched the
  wires of 3,882 nets that the patch did not touch, 90% of them within 13 um
  of a new wire; dont_touch on those nets changed nothing. The same sign-off
  failed the gate-level runs of the jam test at seed 2 on a bench fault (its
  two direction watchers were forked from a shared loop copy, so both watched
  direction B), now fixed in the bench with a check that the flushed
  direction is the one whose counter moved.
* The changed nets routed with every other net held as special wires: one
  short at the pins of a tap inverter of the matcher (group 3) stayed, and
  the 38 held nets within 0.5 um that gave way were rerouted along the
  matcher's clock trunk, whose nets' capacitance rose by 1.6 to 1.8 fF:
  -9.8 ps on the ACTION read data. Holding clock nets as wider special wires
  to keep their rule's spacing gave 2,068 violations; leaving them free let
  the router move 402 of them. That inverter is now left out of the choice,
  and no held net gives way (75 spares, 119 nets, setup +1.3 ps in the flow).
* Its sign-off (development build) passed every check of timing but one:
  setup -72.1 ps in shift mode at SS, from the ``core_rst_n`` port to
  ``trig_out[6]``. The trees took the core reset from the root of its buffer
  tree, the earliest of the nets that carry it, 110 um from the trigger
  registers, whose tap then ran 196 um; in shift mode the reset comes straight
  from the port. Of the nets that carry one function the one whose driver is
  nearest the endpoint's register is now taken, then the earliest.

Results
-------

Release 1.1's and release 1.2's sign-offs in the clean clone of e5fbfa9,
with ``--record``:

::

   SIGNOFF PASS fcj_lane: 29 passed; not applicable: lock, frozen, antenna, levels, record
   SIGNOFF PASS fcj_lane_eco1: 30 passed; not applicable: lock, antenna, levels, record

Release 1.2's frozen check passed there with its exceptions by exact name (261
swept cells, 132 added sinks), where it had excepted every matcher gate:

::

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 261 changes
           note: clock_tree: frozen.except allows 132 changes
   figures: cells_added=1503 cells_removed=261 cells_resized=0 cells_moved=0 nets_rerouted=3431

The ECO 2 database's sign-off in the development build, with ``--record``
(its 22 figures went into runs/signoff.csv), and its frozen figures:

::

   PASS  frozen       6 of 6 items passed, 204 s
   PASS  slack        42 of 42 items passed, 1714 s
   PASS  gatesim      24 of 24 items passed, 2911 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       12 of 12 items passed, 972 s
   SIGNOFF PASS fcj_lane_eco2: 31 passed; not applicable: antenna, levels, record
   cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 115

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Run r11, ECO 2 (development build)
     - Run r10, ECO of release 1.2
   * - Frozen: added, removed, moved, resized, rerouted
     - 0, 0, 0, 0, at most 240
     - 0, 0, 0, 0, 115
     - 1,503, 261, 0, 0, 3,431 (its own goals)
   * - Setup and hold slack, extracted, 5% OCV
     - not negative
     - +27.5 ps, +5.6 ps
     - +27.5 ps, +5.6 ps
   * - Standard-cell power at the workload, TT
     - at most 30.5 mW
     - 21.68 mW
     - 21.67 mW
   * - Core clock insertion and skew (SS)
     - at most 350 and 80 ps
     - 334.7 ps, 57.7 ps
     - 334.7 ps, 57.8 ps
   * - Receive and transmit skew, Gray skew (SS)
     - at most 80 and 500 ps
     - 28.8 ps, 93.3 ps
     - 28.8 ps, 93.3 ps
   * - Clock slew (TT)
     - at most 60 ps
     - 57.5 ps
     - 56.4 ps
   * - Throughput, latency at D = 0
     - at least 999, at most 60 ns
     - 1000, 53.5 ns
     - 1000, 53.5 ns
   * - SLVT share, die, starting utilization
     - at most 25%, 29,720 um2
     - 0.0%, 29,719.3 um2, 54.5%
     - 0.0%, 29,719.3 um2, 54.5%
   * - Static IR drop
     - at most 3%
     - 0.90%
     - 0.90%
   * - Routing layers
     - M1 to M7
     - M1 to M7
     - M1 to M7
   * - Coverage, lines and branches
     - at least 90%
     - 99.3%, 97.7%
     - 99.3%, 97.7%
   * - Mutants, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20
   * - Faults
     - every one
     - 12 of 12
     - 11 of 11
   * - Equivalence with the patched RTL's netlist, LEF
     - proved, equal to release 1.1's
     - proved (equiv 6 of 6), equal (rebuilt 4 of 4)
     - proved, equal

Every own check passed on the ECO 2 database: the floorplan of the start
(3,381 checks), the reset X-check of the patched RTL, scan shift through the
16 chains (18,459 flops), the clock report (insertion 334.7 ps, skew 57.7 ps),
the cell mix, idle power (9.8%, 2.12 of 21.68 mW) and the 9 unit benches of
the copy. ``make view-check`` put each corner's Liberty within 1.0 ps of the
routed timing, and ``make view-check-selftest`` refused the TT Liberty against
the SS routing, on this database (finding 3 of the release 1.2 review).

The worst setup slack, +27.5 ps, and the worst hold slack, +5.6 ps, are run
r10's figures, on release 1.2's own paths (shift mode at SS from ``tx_rst_n``
into the transmit FIFO, and hold at FF). The mark's own paths have 45.6 ps of
setup slack at SS in the flow's timing, on the ACTION write's address decode
into the root of the tree for ``trig_out[6]``.
The matcher's clock latency at SS rose by up to 7 ps in the flow's timing,
where new wires run beside its trunk; sign-off's insertion and skew stay
within 0.1 ps of run r10's.

Not run in this run: ``make signoff`` of all three configurations as one
command from a clean checkout of the final commit (run r11's clean clone was
of an earlier commit, and its ECO 2 half was stopped), and the ``--release``
runs. Run r12 ran both. The hand-off views in views/ and the integration notes come from the
development build's ECO 2 database.
