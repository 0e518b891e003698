Khella-FCJ lane interface
=========================

This document gives what is seen at the ports and registers of ``fcj_lane``.
The stream processing behind them is in the specification (Khella-FCJ lane
specification).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``rxa_clk``
     - in
     - 1
     -
     - west, lower half
     - port A's recovered clock
   * - ``rxa_rst_n``
     - in
     - 1
     - async
     - west, lower half
     - receive A reset, active low
   * - ``rxa_data``
     - in
     - 132
     - ``rxa_clk``
     - west, lower half
     - two blocks, block 0 in bits 65:0
   * - ``rxa_valid``
     - in
     - 1
     - ``rxa_clk``
     - west, lower half
     - the pair is valid
   * - ``rxa_cw``
     - in
     - 1
     - ``rxa_clk``
     - west, lower half
     - block 0 starts an RS(544,514) codeword
   * - ``txb_data``
     - out
     - 132
     - ``tx_clk``
     - west, upper half
     - direction B's two blocks
   * - ``txb_cw``
     - out
     - 1
     - ``tx_clk``
     - west, upper half
     - block 0 starts a codeword
   * - ``txb_ready``
     - in
     - 1
     - ``tx_clk``
     - west, upper half
     - the PHY takes a pair this cycle
   * - ``rxb_*``
     - in
     -
     - ``rxb_clk``
     - east, upper half
     - as ``rxa_*``
   * - ``txa_*``
     -
     -
     - ``tx_clk``
     - east, lower half
     - as ``txb_*``, direction A
   * - ``trig_in``
     - in
     - 8
     - ``core_clk``
     - north
     - rule qualifiers from the capture block
   * - ``trig_out``
     - out
     - 8
     - ``core_clk``
     - north
     - rule hit pulses and spent marks
   * - ``cfg_clk``
     - in
     - 1
     -
     - north
     - register port clock, 50 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - north
     - register port reset
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - north
     - request
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - north
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - north
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - north
     - write data
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - north
     - read data, valid while ``reg_ack`` is high
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - north
     - acknowledge
   * - ``core_clk``
     - in
     - 1
     -
     - south, centre
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south, centre
     - core reset
   * - ``tx_clk``
     - in
     - 1
     -
     - south, centre
     - transmit clock, 425.0 MHz
   * - ``tx_rst_n``
     - in
     - 1
     - async
     - south, centre
     - transmit reset
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - test mode: gates open, resets from their ports
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - each chain's clock
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - each chain's clock
     - south
     - chain outputs, 0 in function

Receive port
~~~~~~~~~~~~

The PHY launches ``rx*_data``, ``rx*_valid`` and ``rx*_cw`` 1,060 ps after the
rising edge of its recovered clock and forwards that clock to our pin, so the
inputs are timed against the clock at the pin and their window is fixed at
both ends. Bit 0 of ``rx*_data`` is the first bit on the line, and block 0
(bits 65:0) precedes block 1 (bits 131:66). A pair is taken on every rising
edge with valid high. The payload is scrambled by x^58+x^39+1 and the sync
headers are not.

Transmit port
~~~~~~~~~~~~~

``tx*_data`` and ``tx*_cw`` are launched from registers on the rising edge of
``tx_clk``. They must be taken by the PHY within 1,060 ps of the edge at our
pin, with no hold time required. ``tx*_ready`` is timed the same way, 0 to
1,060 ps after the edge. When ready is high on an edge, the pair on the port is
taken and the next pair appears after that edge. When ready is low, the pair
is held. ``tx*_cw`` is high for one pair in every 40 taken. Both ports send
pairs while ``tx_clk`` runs, in idle too.

The PHY may hold ready low for at most 5 edges of ``tx_clk`` in any 1,000
consecutive edges, in one run or spread out (a share of 0.5%). This holds at
any clock offsets within the specification, for a received stream whose
frames carry at most 2,112 payload bytes and whose every gap between frames
holds at least two fill blocks that no jam rule gives an R_RDY. An insert rule
with count N takes the first N fill blocks after the frame's EOF, so such a
gap needs N + 2 fill blocks. Within this pattern the transmit FIFO neither
overflows nor runs empty inside a frame. Every block received is sent, apart
from the fill blocks that the clock compensation deletes, no frame is aborted
by the lane, the overflow and underflow counters stay unchanged, and each fill
block inserted or deleted is counted. Six low edges in a row inside a frame can
overflow the FIFO when the receive clock is 200 ppm fast against ``tx_clk``.
The specification derives the pattern (Transmit side, FIFO sizing).

Trigger bus
~~~~~~~~~~~

``trig_in`` and ``trig_out`` run on ``core_clk`` to and from a capture block
whose clock the chip balances with ours, with 550 ps each way, counted from
the mean clock arrival at our port registers. ``trig_in`` is registered at the
pins and then used by the matcher. ``trig_out[i]`` is high for one core cycle
for each verdict of rule ``i`` or ``i+8`` (either direction), and for one cycle
after a write of 1 to bit ``i`` of TRIG_SW. In the four-rule build,
``trig_out[4+i]`` is also high for one cycle for the verdict of rule ``i``
that takes the last count of a limited arming (its spent mark), in the same
cycle as that verdict's pulse on ``trig_out[i]`` (specification, Spent mark).
A verdict's pulse and mark come 6 core cycles after the header's last block
left the delay buffer, or 7 when the other direction's header went first. The
bus does not carry the verdict's direction. Pulses that fall in one cycle
merge.

Register port
~~~~~~~~~~~~~

The register port is a four-phase request and acknowledge handshake on
``cfg_clk``, with 10 ns each way. The requester sets ``reg_addr``,
``reg_write`` and ``reg_wdata`` and raises ``reg_req``, and holds all four
until ``reg_ack`` rises. The lane raises ``reg_ack`` after the access is done,
with ``reg_rdata`` valid for a read (0 for a write), and holds both while
``reg_req`` stays high. The requester then lowers ``reg_req``, and the lane
lowers ``reg_ack``. A new request may be raised once ``reg_ack`` is low. An
access takes about 8 cfg cycles (two synchronizations and the core's read
pipeline).

Addresses are 32-bit word addresses. Unmapped addresses read as 0, and writes
to them and to read-only registers are acknowledged and ignored. Bits outside
the listed fields read as 0, and writes to them are ignored. DELAY takes bits
9:0 of the write, so ``0x405`` sets 5, and 769 to 1023 read back as 768.

Register map
------------

Bits 15:12 of the address select a region. Regions 1 to 4 are behind clock
gates that an access opens.

.. list-table:: Regions
   :header-rows: 1

   * - Address
     - Region
     - Gated
   * - ``0x0000``-``0x0FFF``
     - global, rate monitor, trigger
     - no
   * - ``0x1000``-``0x1FFF``
     - direction A
     - ``u_dir_a``
   * - ``0x2000``-``0x2FFF``
     - direction B
     - ``u_dir_b``
   * - ``0x3000``-``0x3FFF``
     - matcher rules
     - ``u_match``
   * - ``0x4000``-``0x4FFF``
     - statistics
     - ``u_stats``

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x0000``
     - ID
     - RO
     - ``0x46434A31``
     - identifier
   * - ``0x0001``
     - SCRATCH
     - RW
     - 0
     - 31:0 free for software
   * - ``0x0002``
     - GATE_CTRL
     - RW
     - 0
     - 1:0 direction A, 3:2 direction B, 5:4 matcher, 7:6 statistics; each 0 or 3 automatic, 1 forced open, 2 forced shut
   * - ``0x0003``
     - STATUS
     - RO
     -
     - 0 link A up, 1 link B up, 2 to 5 gates open by the idle control (A, B, matcher, statistics), 6 A flushing, 7 B flushing. Test mode opens every gate without setting bits 2 to 5. A flush sets bit 6 or 7 for its 6 core cycles, and a receive reset from the third core edge after its port falls to the fifth core edge after the port rises (each one edge later when a synchronizer flop resolves late), and for 6 core cycles at least
   * - ``0x0004``
     - TRIG_SW
     - WO
     -
     - 7:0 a 1 pulses that ``trig_out`` bit once; reads 0. Bits 7:4 are left at 0 while a limited rule is armed and its marks are watched, since their pulses can't be told from marks
   * - ``0x0005``
     - TRIG_IN
     - RO
     -
     - 7:0 ``trig_in`` as registered
   * - ``0x0010``
     - RATE_CTRL
     - RW
     - 0
     - 1:0 gate select (see the specification's gate table)
   * - ``0x0011``
     - RATE_A_PPM
     - RO
     - 0
     - offset of port A's clock in ppm, two's complement, from the last valid gate
   * - ``0x0012``
     - RATE_A_STATUS
     - RO
     - 0
     - 0 a valid result is held, 1 clock missing, 15:8 count of valid results (wraps)
   * - ``0x0013``
     - RATE_A_COUNT
     - RO
     - 0
     - 19:0 raw count of the last valid gate
   * - ``0x0014``-``0x0016``
     - RATE_B_*
     - RO
     - 0
     - as for port A

Direction registers
~~~~~~~~~~~~~~~~~~~

Direction A is at ``0x1000`` and direction B at ``0x2000``.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - ``0x000``
     - DIR_CTRL
     - WO
     -
     - 0 a 1 flushes the direction; reads 0
   * - ``0x001``
     - DELAY
     - RW
     - 0
     - 9:0 delay D in blocks, 0 to 768; a write flushes the direction
   * - ``0x002``
     - DIR_STATUS
     - RO
     -
     - 0 the rewrite stage is inside a frame, 1 flushing, 13:8 transmit FIFO level in blocks as the write side sees it

Matcher rules
~~~~~~~~~~~~~

Rule ``r`` (0 to ``JAM_RULES``-1) is at ``0x3000 + 0x20*r``. All rule registers
reset to 0, so every rule starts disabled.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
   * - ``0x00``-``0x05``
     - VALUE0 to VALUE5
     - header word 0 to 5, as carried in the word's data bits (byte 0 in bits 7:0)
   * - ``0x08``-``0x0D``
     - MASK0 to MASK5
     - 1 compares that bit
   * - ``0x10``
     - ACTION
     - 2:0 action code, 7:4 N, 8 enable, 9 direction A, 10 direction B, 11 ``LIMIT``, 14:12 trigger select, 15 trigger qualifier enable, 23:16 ``JAM_COUNT`` (verdicts left while ``LIMIT`` is 1; each of the rule's verdicts lowers it by one, and the rule gives no verdict at 0)

``0x3FFF`` (MATCH_INFO, RO) reads ``JAM_RULES``.

Statistics
~~~~~~~~~~

Counter ``i`` (the specification's counter table) of direction A has its low
word at ``0x4000 + 2*i`` and its high word (bits 47:32 in bits 15:0) at
``0x4001 + 2*i``. Direction B's are at ``0x4040 + 2*i`` and ``0x4041 + 2*i``.
The hit counter of rule ``r`` is at ``0x4080 + r`` for direction A and
``0x40A0 + r`` for direction B. A write of 1 to bit 0 of STATS_CTRL
(``0x40FF``, WO, reads 0) clears every counter. Reading a low word latches its counter's
high word in one holding register, and reading any high word returns that
holding register.

Timing of accesses
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Counter read in a cycle in which it counts
     - the read returns the value before the count
   * - Low word, then an event, then the high word
     - the high word is the one latched with the low word, so the pair is consistent
   * - STATS_CTRL clear in a cycle with an event
     - the clear wins and the event is lost
   * - Rule word written while a header is compared
     - that header sees the old or the new word, and every field of its verdict comes from one ACTION word, the new one for an ACTION write in the header's first compare cycle or earlier and the old one for a write in its second compare cycle or later; software that changes more than one word of a rule clears the rule's enable first
   * - DELAY written in traffic
     - the direction flushes at the write; a frame on the line is closed with EOFa, and the buffer refills at the new delay
   * - Access to a gated region
     - the region's gate opens for the access and closes after it, so an idle region can be read and written
   * - Access while a gate is forced shut
     - as above: the access opens the gate; the force applies again after it
   * - RATE_CTRL written during a gate
     - both gates restart at once; the cut results are dropped, and so is the result of a gate that ended within 9 core cycles before the write, while the held results stay
   * - A reset of either side of the register port during an access
     - the access is abandoned; a write may or may not have been done; ``reg_ack`` keeps its value up to the first ``cfg_clk`` edge of the reset, since the logic behind the synchronizer resets synchronously, then is low until both sides are out of reset, and a request still held then is served as a new access
   * - Request raised in the first cfg cycle after the resets end
     - served normally
   * - Two directions' headers at the matcher in one cycle
     - both are compared, one cycle apart, alternating which goes first
   * - Limited rule's verdict that uses its last count, with the other direction's header one cycle behind it
     - the header behind is judged as if the rule were disabled, and can hit a higher-numbered rule
   * - Limited rule that matches but loses the priority, or whose direction bit or trigger qualifier is not met
     - no verdict, and the count is kept
   * - ACTION write in the cycle in which a verdict lowers the count (the cycle after its second compare cycle)
     - the write wins and the count is as written
   * - ACTION write in a verdict's second compare cycle
     - the verdict was judged on the old rule and leaves the written count alone
   * - ACTION read in the cycle of a lowering
     - the read returns the count before the lowering
   * - VALUE or MASK write in the cycle of a lowering
     - both take effect
   * - Limited rule's verdict for a frame that is later flushed or passed as late
     - the count is still used, as the hit counter counts it
   * - ``LIMIT`` at 0
     - the count neither falls nor stops the rule, and reads back as written; the verdicts are as in release 1.1
   * - Limited rule's verdict that takes its last count (``JAM_COUNT`` at 1), four-rule build
     - ``trig_out[4+i]`` pulses for one cycle with the verdict's pulse on ``trig_out[i]`` (the spent mark), and the count falls to 0
   * - Rule armed with a count of 0, or stopped by an ACTION write of ``LIMIT`` 1 and a count of 0
     - no verdict and no mark
   * - ACTION write in the cycle in which the last verdict would lower the count
     - the write wins, the count is as written and no mark is given
   * - ACTION write in the last verdict's second compare cycle
     - the verdict lowers nothing and gives no mark
   * - Matcher's gate forced shut at the edge that ends the cycle of a last verdict's registered hit
     - ``trig_out[i]`` and the mark pulse once; the count falls to 0 at the first edge at which the gate passes the clock again (under the automatic rules once the force is lifted, or for an access to the matcher), and the rule is spent meanwhile; an access that reopens the gate reads a count of 0, and its write loads after the lowering
   * - Matcher's gate forced shut while a header is in its compare cycles
     - the header waits; its verdict, pulse and mark come in the cycle after the next edge that the gate passes, and its hit counter counts only if the statistics gate is open then; the verdict applies to the header's own frame only and is dropped if that frame has passed or been flushed by then, however many later frames have taken its tag
   * - Header that reaches the matcher while its gate is forced shut
     - the header is lost, its frame is passed and counted as a late verdict, and a limited rule keeps its count
   * - ACTION write of ``LIMIT`` 1 and a count of 0 (a stop) in the last verdict's second compare cycle or in the cycle of its registered hit
     - the frame is jammed, the rule is spent and no mark is given
   * - Re-arm in the last verdict's second compare cycle, the other direction's header one cycle behind
     - the count is as written and the header behind can take it; that rule's own last verdict then marks
   * - Re-arm in the cycle of the last verdict's registered hit, the other direction's header one cycle behind
     - the write wins, and the header behind has already been judged with the rule spent
   * - TRIG_SW write of bit ``4+i`` landing in the cycle of a mark
     - one pulse
   * - Last verdict for a frame that is later flushed or passed as late
     - the mark is still given
   * - Core reset asserted in the cycle of a last verdict's registered hit (the cycle before its pulse)
     - no mark, and ``LIMIT`` and ``JAM_COUNT`` are cleared
   * - Core reset asserted in the cycle of the pulse
     - that cycle's pulse and mark stay on the pins
   * - ``JAM_RULES`` of 5 to 16
     - no mark; ``trig_out[4+i]`` carries rules 4 to 7 and 12 to 15 as before
