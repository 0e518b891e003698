Integration notes
=================

The lane is delivered as a hard block, ``fcj_lane``, with its GDS, LEF, a
Liberty timing model for each corner, the gate-level netlist, SPEF and the
constraints of both modes. The Makefile builds all of them from this
repository (``make handoff``). Four lanes sit side by side on the exerciser
ASIC, one per in-line port pair.

Placement at the top
--------------------

Port A's PHY must abut the west edge and port B's the east edge. The receive
and transmit buses are registered at our pins, and their budgets (1,060 ps
from the clock at our pin) assume that the PHY's wires run straight to those
edges. The trigger bus and the register port leave on the north edge. The core
clock, transmit clock, resets and scan ports enter on the south edge, with the
core clock at its centre, where our trunk starts.

Clocks
------

The chip must deliver ``core_clk`` to our south pin. Our own trunk takes it to
the die centre and through the regional gates. The trigger bus and register
port are timed against the mean clock arrival at our port registers, so the
chip must balance the far capture block and the management controller's
register port to that arrival. ``rxa_clk`` and ``rxb_clk`` come from the PHYs
with their data, and ``tx_clk`` from the transmit reference. All five clocks
are asynchronous to each other and every crossing inside the block is
synchronized.

Resets
------

Each reset may be applied and released at any time, alone or with the others,
as long as it stays low for its minimum time from the specification's reset
table. ``tx_clk``, ``core_clk`` and ``cfg_clk`` must run during their resets.
A receive clock may be stopped during its reset. If ``tx_clk`` is stopped across
a core reset, the underflow count of the cut handshake can arrive after the
reset, so the underflow counters read one event high.

Test
----

``test_mode`` and ``scan_en`` must be 0 in function. In scan shift both are 1
and every clock runs at up to 100 MHz. There are sixteen chains from
``scan_in[i]`` to ``scan_out[i]``, each inside one clock domain. The chains
invert (the scan flop has an inverting output), which the pattern generator
must know.

Power
-----

The block has one supply and one ground. The top straps are the feed points for
the chip grid. The IR-drop limit of the specification is the block's share of
the chip's budget, since the drops of the levels add.
