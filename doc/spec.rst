Khella-FCJ lane specification
=============================

Khella-FCJ is one in-line jammer lane of a Fibre Channel exerciser. It sits
between two 64GFC PHYs. Each direction takes the PHY's block stream, delays it
by a programmed number of blocks, rewrites frames that match a jam rule, and
hands the stream to the other PHY. The lane is built in ASAP7 as one flat level,
``fcj_lane``, with a 1.0 GHz core clock, about 64,000 placed cells and twelve
``fakeram7_256x34`` macros. The requirements estimated about 50,000 cells, and
the section on the cell budget gives the count that replaced that estimate.

The ports, registers and interface timing are in the interface document
(Khella-FCJ lane interface). This document describes what the lane does with the
stream, then its clocks, resets, floorplan and clock plan, and how it is
verified.

Data flow
---------

Direction A runs from port A's PHY on the west edge (``rxa_*``) to port B's PHY
on the east edge (``txa_*``). Direction B runs back, from ``rxb_*`` on the east
edge to ``txb_*`` on the west edge. Both directions are identical instances of
``fcj_dir`` (``u_dir_a`` and ``u_dir_b``).

Each receive clock cycle brings two 66-bit blocks (850 M blocks/s at
425 MHz). The core clock processes at most one block per cycle (1.0 G
blocks/s), so about 15% of core cycles carry no block. Those empty cycles are
where the lane inserts fill when the transmit side needs it.

.. list-table:: Units of one direction, in stream order
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Work
   * - Receive elastic buffer
     - ``fcj_rx_eb``
     - receive, core
     - 8 entries of 2 blocks, written once per receive cycle, read one block per core cycle
   * - Descrambler
     - ``fcj_descrambler``
     - core
     - self-synchronous x^58+x^39+1 over the 64 payload bits
   * - Block decoder
     - ``fcj_decoder``
     - core
     - turns a block into two transmission words, flags code errors, counts frames
   * - Delay buffer
     - ``fcj_delay_buf``
     - core
     - six 256x34 macros, 0 to 768 blocks of delay
   * - Rewrite stage
     - ``fcj_rewrite``
     - core
     - header capture, 12-cycle verdict line, jam actions, R_RDY and fill insert and delete, encoding
   * - Transmit FIFO
     - ``fcj_tx_fifo``
     - core, transmit
     - 16 entries of 2 blocks, scrambler and codeword cadence on the transmit side, own fill when empty

The shared units are the jam-rule matcher ``fcj_jam_match`` (``u_match``), the
rate monitor ``fcj_rate_mon`` (``u_rate``), the statistics ``fcj_stats``
(``u_stats``), the register port ``fcj_reg_port`` and register file
``fcj_regs`` (``u_regs``), the trigger bus ``fcj_trigger`` (``u_trig``) and the
idle control ``fcj_idle_ctrl`` (``u_idle``). Macros, clock gates,
synchronizers and reset synchronizers sit behind the wrappers
``fcj_sram_256x34``, ``fcj_clock_gate``, ``fcj_sync`` and ``fcj_reset_sync``.

Block coding
------------

The PHY has already removed RS(544,514) FEC and the 256b/257b transcoding, so
the lane sees plain 66-bit blocks. Bit 0 of a block is the first on the line.
Bits 1:0 are the sync header and bits 65:2 the 64-bit payload ``p[63:0]``,
which is scrambled on the line. The sync header is never scrambled.

Inside the lane a block is carried as two transmission words. A word has 34
bits: ``[31:0]`` data, ``[32]`` the control flag (1 for an ordered set) and
``[33]`` parity, chosen so that the XOR of all 34 bits is 0. Byte 0 of a word
(bits 7:0) is the first on the line, and word 0 precedes word 1. An ordered
set always has ``0xBC`` in byte 0, so on the line only its bytes 1 to 3 are
carried.

.. list-table:: Block formats
   :header-rows: 1

   * - Sync header (bit 0, bit 1)
     - Type ``p[7:0]``
     - Word 0
     - Word 1
   * - 0, 1
     - none (data block)
     - data ``p[31:0]``
     - data ``p[63:32]``
   * - 1, 0
     - ``0x1E``
     - ordered set, bytes 1 to 3 in ``p[31:8]``
     - ordered set, bytes 1 to 3 in ``p[55:32]``; ``p[63:56]`` is 0
   * - 1, 0
     - ``0x78``
     - ordered set, bytes 1 to 3 in ``p[31:8]``
     - data ``p[63:32]``
   * - 1, 0
     - ``0xFF``
     - data ``p[39:8]``
     - ordered set, bytes 1 to 3 in ``p[63:40]``

Any other sync header or type, or a ``0x1E`` block with ``p[63:56]`` not zero,
is a code error. The decoder replaces such a block by two error words and
counts it. The lane encodes words back into blocks with the same table, so a
valid block passes through unchanged unless a rule or the clock compensation
changes it.

The ordered sets that the lane recognizes are given by bytes 1, 2 and 3
(byte 0 is always ``0xBC``).

.. list-table:: Ordered sets
   :header-rows: 1

   * - Class
     - Bytes 1, 2, 3
     - Notes
   * - IDLE
     - ``95 B5 B5``
     - fill word
   * - ARB(ff)
     - ``94 FF FF``
     - fill word
   * - ARB(x), other x
     - ``94 x x``
     - passed as an ordinary ordered set
   * - R_RDY
     - ``95 4A 4A``
     -
   * - SOF
     - ``B5``, any bytes 2 and 3
     - any SOF delimiter (SOFi3 is ``B5 56 56``, SOFn3 ``B5 36 36``)
   * - EOF
     - ``95`` or ``8A``, then bytes 2 and 3 equal and one of ``75``, ``D5``, ``F5``
     - EOFt ``95 75 75``, EOFn ``95 D5 D5``, EOFa ``95 F5 F5``, EOFni ``8A D5 D5``
   * - Error
     - ``FE FE FE``
     - made by the decoder for a code error
   * - Other
     - anything else
     - passed unchanged

A fill word is an IDLE or ARB(ff). A fill block is a block whose two words are
both fill words. A frame runs from its SOF word to its EOF word, or to the
word before the next SOF if that comes first. The 24-byte
frame header is the six data words that follow the SOF, header word 0 first.
The CRC word is the last data word before the EOF.

Receive side and elastic buffer
-------------------------------

The receive data, valid and codeword marker are registered at the pins on the
receive clock. A pair with ``rx*_valid`` high is written into the elastic
buffer on the next receive cycle, together with its codeword marker. A pair
with valid low is dropped. The buffer has 8 entries of one pair each. Its
write pointer crosses to the core clock in Gray code through a two-flop
synchronizer, and its read pointer crosses back the same way. The core side
reads one block per cycle whenever the buffer holds one, block 0 of a pair
before block 1.

The core clock is faster than the block rate, so the buffer runs nearly empty.
Within the specification's clocks it never fills. If it does fill (the core
side held in reset or its clock gate forced shut), pairs that find it full are
dropped and not counted.

The write side also toggles a link activity flag for every valid pair at its
pin register. Pairs are taken into the buffer only once the core side of the
buffer is out of reset.
The idle control synchronizes that flag. A direction's link is up while the
flag has changed within the last 64 core cycles, and down otherwise. So a link
goes down when its receive clock stops and also when the PHY stops presenting
valid pairs with the clock still running.

A receive reset clears the flag, and that clear is not a pair. The idle
control takes a change of the flag only while the receive side is out of
reset, as the receive side's own release shows after a synchronizer, and the
flag's synchronizer has one flop more than the release's. So a receive reset,
with its clock running or stopped, never brings the link up, and a link stays
down until a valid pair arrives after the reset.

Descrambler and decoder
-----------------------

The descrambler works on the 64 payload bits of each valid block, bit 0 first.
Each output bit is ``d[i] = s[i] ^ s[i-39] ^ s[i-58]``, where ``s`` is the
scrambled sequence on the line, carried over from block to block. Its 58 bits
of history are cleared by a reset or a flush, so the first block after a flush
can come out wrong. That block is fill in any real link start, since the PHY
sends fill before frames.

The decoder turns each block into two words by the block format table, sets
parity on both, replaces a code error by two error words and reports it to the
statistics. It also reports every SOF word (the frame count) and every receive
codeword marker that arrived with the block's pair (the codeword count).

Delay buffer
------------

The delay buffer stores valid blocks only, so its delay ``D`` (register DELAY,
0 to 768) counts blocks, not cycles. Blocks are numbered in arrival order from
the last flush. Block ``n`` leaves the buffer when block ``n+D+2`` arrives,
after a fixed pipeline delay. The two extra blocks are those that complete
block ``n``'s entry.

Three blocks (six words, 204 bits) make one entry. Entry ``k`` holds blocks
``3k``, ``3k+1`` and ``3k+2`` and is stored at address ``k mod 256`` of all
six macros of the direction, one word per macro. Entry numbers are kept to 9
bits. An entry is written once its third block has arrived, and read when its
first block is due. Each of these happens at most once every three arrivals,
so one single-port access a cycle serves both. Requests raised by one arrival
are arbitrated in that same cycle.

Two cases put a read and a write of one address into one cycle and need
opposite answers:

* The entry due has not been written to the macros yet. A completed entry goes
  into the macro input flops in the cycle of the arrival that completes it, so
  this happens only at D = 0, where the arrival that completes entry k also
  makes block 3k due. The entry is then forwarded from the write data flops to
  the read capture, and the macros are not read. At D = 1 and 2 with
  back-to-back blocks the write reaches the macros one cycle ahead of the
  read, through the same input flops.
* At D = 768 the entry due (entry ``k``) and the entry being written
  (``k+256``) share an address with no margin. The read goes first, and the
  write waits one cycle in a second staging register. The same order holds at
  every D that is a multiple of 3, where both requests come from one arrival.

The 204-bit read is captured by flops in each macro pair's pin channel and
reaches the read gearbox a cycle later. The gearbox hands out the entry's three
blocks as they fall due. Parity of every word is checked there, and each word
with bad parity is counted and passed on unchanged.

A write to DELAY flushes the direction (see below), and the buffer refills at
the new delay. A value above 768 is taken as 768.

Verdicts and the matcher
------------------------

The rewrite stage watches the blocks leaving the delay buffer. Every block
that holds an SOF takes a 4-bit frame tag, counted from 0 to 11 and round
again, per direction. When the six header words have passed, the header (192
bits), its tag and its direction go to the matcher over two cycles of bus
registers. A frame whose EOF comes before its sixth header word sends no
header and is passed, and so does a frame with an ordered set among its six
header words. Such frames are shorter than the smallest Fibre Channel frame
(SOF, a 24-byte header, CRC and EOF), and they still take a tag. A block with
an SOF in each word gives its tag to the SOF in word 1, because the frame
opened in word 0 has no words and is passed. The lane sends that SOF as
received, with no EOF after it, and the SOF in word 1 ends its frame whether or
not the frame of word 1 is discarded.

The matcher holds ``JAM_RULES`` rules (a parameter from 4 to 16). A rule is a
value and a mask over the six header words, an action with a count N, an
enable, a direction mask and a trigger qualifier. A rule hits when it is
enabled, its direction bit is set, every header bit under a mask bit of 1
equals the value bit, and, with the qualifier enabled, the selected
``trig_in`` bit is 1 when the header is compared. The lowest-numbered hit wins.
Every field of a verdict comes from one ACTION word. An ACTION write in the
header's first compare cycle or earlier is seen in all of them, and one in its
second compare cycle or later in none.
The matcher takes one header per cycle from either direction, alternating when
both wait, compares it over two pipeline cycles and returns the verdict (hit,
rule number, action, N and the tag) over two cycles of registers. The verdict
can be used at the end of the line 6 cycles after the header's last block left
the delay buffer (the rewrite stage's header register, the matcher's holding
register, its two compare cycles, its verdict register and the rewrite stage's
input register), or 7 when the other direction's header is taken first. It
never takes longer, since each direction sends at most one header every 3
cycles.

The blocks pass through a fixed line of 12 core cycles between the delay
buffer and the rewrite logic, so a frame's verdict is back before its SOF
leaves the line in all traffic within the specification. The line moves on in
every cycle. The one exception is the block that waits at its end for the
corrupt-CRC action (below), and it waits only while no other block is in the
line, so every SOF and every block of a frame without that action passes in
exactly 12 cycles. When an SOF leaves the line and its verdict has not arrived
(the receive valid dropped inside the header, or within the D + 2 blocks after it, which hold the header's last block in the delay buffer), the frame is passed and counted
as a late verdict. This includes a frame whose header turns out to be missing.
A verdict that arrives for a frame that has already passed
is dropped, even where a later frame has taken its tag meanwhile (below). An SOF reaches the end of the line 12 cycles after it left the
delay buffer, and with back-to-back blocks the header's last block leaves 3
cycles after the SOF's block, so a verdict has 2 cycles to spare.

The rewrite stage keeps a table of 12 entries by tag, with each frame's state
(waiting, verdict ready, no header, expired) and its verdict. An entry is in
use from the cycle its SOF leaves the delay buffer until that SOF is looked up
at the end of the line 12 cycles later, and for a frame that sends a header
also until its verdict has arrived. The table is sized from the most frames
that can be in use at once in one direction:

* The line takes at most one block a cycle and every block takes at most one
  tag, so at most 12 SOFs leave the buffer in the 12 cycles from an SOF to its
  lookup. The 13th SOF takes the first one's tag in the cycle of that lookup,
  which still reads the old entry. The densest stream that gets there is
  one-block frames back to back (an SOF in word 0 and an EOF in word 1 of a
  ``0x1E`` block). Two-block frames back to back (an SOF block, then an EOF
  block) give 6.
* A frame's header is in the header register and the matcher for at most 7
  cycles after its last block left the buffer, as above. The SOFs of the
  frames that follow leave the buffer no earlier than that block, so at most 7
  more SOFs take a tag while a verdict is on its way, fewer than 12. This also
  holds for a late verdict and across a flush, where the tags keep counting:
  the SOF that takes the same tag again leaves the buffer at least 11 cycles
  after the header's last block, later than the verdict.

So while the matcher's gate runs, at most 12 frames per direction are in
flight, and a tag never comes round to a frame whose entry is still needed,
whatever the mix of frames.

A matcher's gate that GATE_CTRL forces shut holds the headers and verdicts in
the matcher for as long as it stays shut, while the frames behind them go on
taking tags. So the rewrite stage watches which tags of its direction the
matcher holds, in its holding, select, compare and verdict registers. A frame
that takes one of those tags marks it, and the verdict of that tag that comes
next, which belongs to a frame that has passed as late or been flushed, is
dropped. The mark is cleared by that verdict, or once the matcher no longer
holds the tag, and the new frame waits for its own verdict as usual, also when
its own header is already held behind the dropped verdict.
For example, with back-to-back one-block frames a header held for 300 cycles
sees its tag given to 25 later frames. Its verdict, pulse and hit count still
come once the gate opens, and none of those frames is changed by it.

.. list-table:: Actions
   :header-rows: 1

   * - Code
     - Action
     - What the rewrite stage does
   * - 0
     - pass
     - nothing
   * - 1
     - discard
     - every word from the SOF to the EOF becomes IDLE
   * - 2
     - invalidate
     - the EOF becomes EOFni (``8A D5 D5``)
   * - 3
     - corrupt CRC
     - the 32 data bits of the CRC word are inverted
   * - 4
     - delete R_RDY
     - the next N R_RDY words after the frame's EOF become IDLE
   * - 5
     - insert R_RDY
     - the next N received fill blocks after the frame's EOF get an R_RDY in word 0
   * - 6, 7
     - none
     - as pass

A frame with a hit is counted as jammed, and the rule's hit counter for that
direction is counted, whatever the action (codes 6 and 7 included). The hit
counters count verdicts as the matcher gives them. Counts N of 0 do nothing.

The CRC word is the word directly before the EOF. If that word is an ordered
set, nothing is inverted. The rewrite stage finds the CRC word by the blocks
that follow it, not by cycles. A CRC word in word 0 is shown by an EOF in word
1 of the same block, and a CRC word in word 1 by an EOF in word 0 of the next
block. So when a block of a frame with the corrupt-CRC action carries a data
word of that frame in word 1 and reaches the end of the line with no block
behind it, it waits there until the next block enters the line, and leaves in
that cycle. Only that block's time changes. The words keep their order, and
every later block keeps its time. A receive gap of any length between the CRC
block and the EOF block is covered this way. While the block waits the frame is
open and the transmit FIFO gets no block, as in any receive gap inside a frame.
A flush drops the waiting block with the rest of the line and counts it as
flushed. So when the gap takes the link down (64 core cycles without a pair),
the transmit side closes the frame with EOFa directly after the block before
the waiting one, as it has run empty long before the flush.

R_RDY deletions and insertions that are still due when the next rule asks
for more add up, to at most 255. An R_RDY insertion only uses fill blocks that
came in with the stream (discarded frames included), never fill that the clock
compensation inserts, so the words that reach the partner do not depend on the
FIFO level.

Jam limit
~~~~~~~~~

A rule can be limited to an exact number of verdicts, so that software can jam
for example exactly three frames on a live link and then pass everything. The
rule's ACTION register holds a limit bit (``LIMIT``) and an 8-bit jam count
(``JAM_COUNT``). With ``LIMIT`` at 0 the rule behaves as it always has and the
count is left alone. With ``LIMIT`` at 1, every verdict that names the rule
(the rule won the priority for a header of either direction) lowers the count
by one, and a rule whose count is 0 is spent: it gives no verdict, as if it
were disabled, so a header that it would have won can still hit a
higher-numbered rule. A rule armed with a count of K therefore gives exactly K
verdicts, counted in compare order over both directions. Arming is an ACTION
write, which sets both fields. The hardware never changes the enable bit, and
reading ACTION gives the count that is left. Bits 11 and 23:16 were unused
before the limit came, and software written for the unlimited matcher writes
them as 0, so its rules behave as before. The count reads back as written
even with ``LIMIT`` at 0.

The count falls in the cycle after the verdict's second compare cycle, when
the hit is registered. The header in the second compare cycle at that moment,
which is the other direction's header one cycle behind, already sees the rule
as spent if the falling count reaches 0, so it never gets a verdict that the
count has no room for. These cases follow from the pipeline:

* A rule that matches but loses the priority, or whose direction bit or
  trigger qualifier is not met, gives no verdict and keeps its count.
* An ACTION write in the cycle in which a verdict lowers the count wins, and
  the count is as written. A verdict whose second compare cycle is the cycle
  of the write was judged on the old rule, and it leaves the written count
  alone too, so a rule stopped by a write of ``LIMIT`` 1 and a count of 0
  stays stopped. Software that arms a rule while it can hit clears its enable
  first, as for any other rule word.
* An ACTION read in the cycle of a lowering returns the count before it.
* A VALUE or MASK write and a lowering in the same cycle both take effect.
* The count follows verdicts as the hit counters do, so a frame that is later
  flushed, or whose verdict arrives late, has still used its count.
* A core reset clears ``LIMIT`` and ``JAM_COUNT`` with the rest of the rule.

Hit counters, the pulses on the rules' own trigger lines and the actions
themselves are unchanged (release 1.3 adds the spent mark below). The
count is held in the rule's mask and action gate group, whose enable also opens
for a lowering; the lowering comes from the registered hit, so the enable
still comes from registers.

Spent mark
~~~~~~~~~~

The capture block on the trigger bus must know, to the core cycle, where a
limited run of jams ended, so that it can capture the frames after the last
jammed one. In the four-rule build, ``trig_out`` lines 4 to 7 carry only the
TRIG_SW pulses, and line ``4+i`` now also carries the spent mark of rule ``i``
(0 to 3): one core cycle high for the verdict of rule ``i`` that takes its
last count, in the same cycle as that verdict's pulse on line ``i``.

The mark is formed in the trigger bus's register from the same live hit that
gives line ``i``'s pulse (the registered hit, taken only while the matcher's
gate clocked it), and it is given when, in the cycle of that hit, rule ``i``
has ``LIMIT`` at 1 and ``JAM_COUNT`` at 1, no ACTION write to rule ``i``
loads in that cycle, and none loaded in the verdict's second compare cycle.
These are the conditions under which that hit lowers the count from 1 to 0,
so a rule gives exactly one mark for each arming with a count of 1 or more
whose verdicts run out, and none otherwise. The cases:

* A rule armed with a count of 0, or stopped by an ACTION write of ``LIMIT``
  1 and a count of 0, gives no verdict and no mark. A rule with ``LIMIT`` at
  0 never marks.
* An ACTION write in the cycle in which the last verdict would lower the
  count wins, so the count is as written, never falls to 0, and no mark is
  given. A verdict whose second compare cycle is the cycle of an ACTION
  write lowers nothing and gives no mark.
* If the matcher's gate is shut (forced by GATE_CTRL) at the edge that ends
  the cycle of a last verdict's registered hit, line ``i`` pulses once and
  the mark with it, once, since the live hit is taken only in the cycle after
  an edge that clocked the matcher. The held hit still lowers the count, at
  the first edge that the matcher's gate passes again (under the automatic
  rules once the force is lifted, or for a register access to the matcher),
  and the rule is spent meanwhile. A mark formed from the lowering alone
  would stay high for as long as the gate is shut. An access opens the gate
  at least one edge before its request reaches the matcher's bus registers,
  so the lowering comes first: the access reads a count of 0, and its ACTION
  write loads after the lowering.
* A matcher's gate shut while a header is in its compare cycles holds the
  header there. Its verdict, pulse and mark come in the cycle after the next
  edge that the gate passes, as for any verdict. The hit counter takes the
  hit only if the statistics gate is open in that cycle, so forcing the
  matcher shut in traffic can leave the hit counter one short of the count
  and the mark. GATE_CTRL is meant for idle and test, where this does not
  arise.
* A TRIG_SW write of bit ``4+i`` that lands in the cycle of a mark merges
  with it into one pulse, as pulses already do.
* A frame whose last verdict is later flushed, or whose verdict arrives
  late, has still given the mark, since the mark follows the verdict and the
  count, as the hit counters do.
* A core reset asserted in the cycle of a last verdict's registered hit (the
  cycle before its pulse) clears the trigger bus's register, ``LIMIT`` and
  ``JAM_COUNT``, so it leaves no mark and no count. A reset asserted in the
  pulse cycle leaves that cycle's pulse and mark on the pins.
* A run that software ends with an ACTION write gives no mark, even where
  the last verdict before the write took the last count, since a write in
  that verdict's second compare cycle or in the cycle of its registered hit
  wins. Software that stops a rule tells the capture block itself.
* A re-arm (``LIMIT`` 1 and a count of 1 or more) written in a last
  verdict's second compare cycle leaves the count as written, so the other
  direction's header one cycle behind can take it, and its own last verdict
  then marks. Written in the cycle of the registered hit, the write still
  wins, but the header one cycle behind has already been judged with the
  rule spent.

The pulse and the mark are on the pins in the cycle in which the verdict
reaches the rewrite stage's input register, 6 core cycles after the header's
last block left the delay buffer, or 7 when the other direction's header was
compared first. That is at least 2 cycles before the frame's SOF leaves the
12-cycle line, and the frame's time at the transmit pins then follows the
FIFO level, so the mark fixes the verdict to the core cycle and not the
frame at the pins. The bus does not carry the verdict's direction, so a rule
that marks for a capture block that needs the direction is armed for one
direction. A mark can belong to a frame that is later flushed or passed as
late, and nothing on the bus tells it apart.

Software that watches the marks must leave TRIG_SW bits 7:4 at 0 while a
limited rule is armed. A TRIG_SW pulse on line ``4+i`` that falls in the
cycle of any verdict of rule ``i`` looks exactly like that rule's mark, and
TRIG_SW writes come from the register port at any cycle.

The mark belongs to the four-rule build, the one that is built and signed
off. At the other rule counts that ``JAM_RULES`` allows (5 to 16), lines 4 to 7
carry the pulses of rules 4 to 7 and of rules 12 to 15 where they exist, as
before, and no mark is given; the jam limit works the same. The RTL builds
at each rule count.

Rewrite stage and clock compensation
------------------------------------

The rewrite stage applies the verdict and the R_RDY actions to each block, then
the clock compensation, then encodes the two words back into an unscrambled
66-bit block for the transmit FIFO. Every word keeps its place in its block.
The only words that move are the R_RDYs it inserts, which always go into word 0
of a fill block.

The transmit FIFO reports its fill level in blocks, as its write side sees it.
The insert or delete decision takes one core cycle: the fill level compare and
the block-type decode are registered a stage earlier, so the decision cycle
holds only their AND and the select across the block.

* If the level is above 19 and the block is a fill block outside a frame, the
  block is deleted and counted.
* If the level is below 15, the cycle has no block, and the stream is outside a
  frame, a copy of the last fill block sent outside a frame is inserted and
  counted. After a reset or a flush that copy is IDLE, IDLE.

A block counts as fill after the discard and the R_RDY deletions, so a block
whose R_RDY was deleted can take an insertion. The frame state that the
compensation and the transmit flags follow is that of the stream as sent, so
a discarded frame counts as outside a frame. Every SOF received, discarded or
not, ends a frame that is still open in this state, as for the empty frame of
a block with an SOF in each word. A frame with no EOF before the next SOF
likewise ends at that SOF, and the lane adds no EOF to it. Fill between frames
is then deleted and inserted as usual.

The stage also marks each block with three flags for the transmit side: the
block continues a frame (a frame was open before it), the block leaves a
frame open, and for each word, whether an SOF of the block comes at or before
it.

Transmit side
-------------

The transmit FIFO has 16 entries of two blocks. Its write side packs the blocks
from the rewrite stage into pairs, and counts a block that finds the FIFO full
as an overflow. The pointers cross in Gray code, each through a two-flop
synchronizer.

The read side runs on ``tx_clk`` and sends one pair per cycle while
``tx*_ready`` is high. When ready is low the port holds its pair and the read
side stands still. Once the FIFO has run empty, reading starts again when it
holds 2 entries, and goes on while it holds any. A single entry that has
waited 3 cycles is read too, because the write side has paused, but it is read
alone. The read side then waits again as after running empty, so when the
write side resumes straight after the pause, its next frame is read only with
2 entries in hand and does not run dry. In normal operation the clock
compensation keeps the write side's level between about 13 and 21 blocks.

When there is no pair to read, the read side sends its own fill pair of IDLE
blocks. It tracks whether the last block it sent left a frame open. If a frame
is open and the next block to send does not continue it (the FIFO is empty, or
the next block is marked as not continuing), it first sends a pair of an
abort block (EOFa, IDLE) and an IDLE block. In the blocks that continue an
aborted frame, the words ahead of the block's first SOF are then read and
sent as IDLE in their slots, up to the first block that does not continue the
frame. An SOF ends the aborted frame, so it and the words after it are sent as
received. For example, an (EOF, SOF) block after an abort goes out as
(IDLE, SOF), and the frame that it opens follows intact. So a frame that the
lane aborts is always closed by an EOF directly after its last data block.

The write side applies the same rule inside a pair. A block that does not
continue a frame left open by the first half of its pair starts the next pair,
and the current pair is completed with an (EOFa, IDLE) block. After a flush, a
pending half pair is completed with an IDLE block, or with an (EOFa, IDLE)
block if it leaves a frame open.

Inside a frame the blocks from the rewrite stage are never more than one empty
cycle apart, unless the receive valid drops or the link is lost. A pending half
pair that leaves a frame open and has seen one empty cycle waits for its next
block only as long as the read side cannot run empty meanwhile. In each further
empty cycle the write side checks its count of entries, and once the count is
below 6 (a level of 11 blocks or less with the half), the half is completed
with an (EOFa, IDLE) block at once. Otherwise the read side would run empty and
abort the frame first, and the block in the half pair would be sent as IDLE
after the EOFa. The words that continue that frame are written as IDLE in the
same way as the read side sends them, ahead of the first SOF and up to the
first block that does not continue the frame.

The count of 6 comes from the crossing lags. The closing pair reaches the read
side at most three ``tx_clk`` cycles (7.1 ns) after it is written, and the
count that the write side checks is up to three core cycles old. Within those
10.1 ns the read side takes a pair at 5 edges at most, so 5 entries carry it to
the closing pair. A receive gap of one pair (two or three empty core cycles)
with 6 or more entries in the FIFO therefore passes without a close, and the
frame goes on. The lags leave out the extra cycle that a metastable
synchronizer flop can add. With it the closing pair can come one edge late,
and the read side then closes the frame itself as above. The same happens
when a stall begins with fewer than 5 entries ahead, which is below the level
that the clock compensation keeps.

The transmit reset alone clears the pin registers, the scrambler, the cadence
counter and the abort state. The FIFO pointers and the underflow handshake
are cleared by the transmit and core resets together. Blocks that reach a
write side while the transmit reset holds it are dropped and not counted as
overflow. The first pair after a transmit reset carries the codeword marker.

All blocks, from the FIFO or the read side's own, are scrambled by one
continuous scrambler on ``tx_clk``, ``s[i] = d[i] ^ s[i-39] ^ s[i-58]``, over
the payload bits, and registered at the pins. The codeword cadence is kept by
one counter on the same clock: ``tx*_cw`` is high in one cycle of every 40
sent, and marks that block 0 of that pair starts an RS(544,514) codeword.
Neither the scrambler nor the cadence depends on where the pairs come from, so
every block sent descrambles correctly at the partner.

The read side counts an underflow at a taken edge when the pair before came
from the FIFO and the FIFO has no entry to read. In traffic within the
specification and the ready pattern of the interface document this never
happens. The counts around link loss and resets are these:

* A link that goes down after it has been up for at least 100 ns counts
  exactly one underflow. Nothing is written into the FIFO while the link is
  down except the completion of a pending half pair, which follows at once
  (see Link-down flush), so the FIFO drains once. The direction's gate does
  not shut before the FIFO is empty and that count has reached the
  statistics, so the count can be read once the gate has shut. A frame
  stalled with fewer than 5 entries ahead before the link went down can add
  a second underflow, since its closing pair may reach the read side after
  the FIFO has run empty.
* A flush with the link up (a receive reset that does not take the link
  down, a DELAY write, DIR_CTRL.flush) counts none. The flush closes a cut
  frame at once, and the clock compensation then keeps the FIFO filled with
  inserted fill, also for as long as a receive reset lasts.
* A transmit reset with the links down and the gates shut counts none. No
  count is waiting in the handshake, and the FIFO stays empty after the reset.
* A transmit reset in traffic counts none. It clears the read side's record
  of the last pair, and reading starts again only when the FIFO has refilled.
* A count still in the handshake when a transmit or core reset arrives is
  lost. It can only come from an underflow in the last 20 ns before the
  reset, such as a link lost while the FIFO is still draining.

While ``tx_clk`` is stopped the FIFO cannot drain, so the underflow of a link
loss is counted only when the clock runs again, and the direction's gate stays
open until then.

FIFO sizing
~~~~~~~~~~~

The FIFO must hold the pairs that the PHY does not take while a frame passes,
because fill is deleted only between frames. The figures here are blocks of
the write side's level, which the clock compensation compares.

Each side moves 850 M blocks/s nominal, two blocks per cycle of a 425 MHz
clock. Each clock may be 100 ppm off, so the receive side can run 200 ppm fast
or slow against ``tx_clk``, one block in 5.9 us. The longest frame is 537 words
(SOF, six header words, 528 payload words, CRC and EOF) in 269 blocks. An
insert rule with N = 15 turns the next 15 fill blocks into R_RDY blocks, which
are not fill and cannot be deleted. Over these 284 blocks (334 ns) the clock
offset moves the level by less than 0.06 blocks. So the offsets matter only
through the level that the compensation holds at each end.

The read pointer reaches the write side's level three core cycles after a read
(two synchronizer flops and the pointer register). The read side takes at most
2 entries in that time, so the level overstates the FIFO by up to 4 blocks,
besides the half pair. The write pointer reaches the read side at most three
``tx_clk`` cycles after a write (two synchronizer flops and the sampling
phase). The write side completes at most 3 entries in that time, so the read
side may see 6 blocks fewer than the FIFO holds.

Upper end. With the receive clock 200 ppm fast, fill is deleted while the level
is above 19, and the level peaks at 21, one block past the threshold and one in
the decision's pipeline. The write side drops a block when its level shows 32.
Every ``tx_clk`` edge with ready low leaves two blocks unread, and they stay
until fill between frames is deleted. Five low edges raise the peak to 31, and
six overflow the FIFO.

Lower end. With the receive clock 200 ppm slow, fill is inserted while the level
is below 15, and the level dips to 13. A run of deletions after ready was low
overshoots to the same 13. Less the half pair and the read lag, the FIFO then
holds at least 8 blocks, and with the write lag the read side still sees one
entry when it takes a pair inside a frame. Ready low only raises the level.

Recovery. The two blocks of each low edge are removed at deletable fill blocks,
which are fill blocks outside frames that no rule gives an R_RDY, while the
level is above 19. With frames no longer than the longest and at least two
deletable fill blocks in each gap, any 995 edges hold at least six whole gaps
and 12 deletable blocks. These remove the 10 blocks of five low edges and the
offset's 0.4 blocks, so the next five low edges start again from a peak of 21.
This gives the ready pattern of the interface document, at most 5 low edges in
any 1,000.

.. list-table:: Transmit FIFO margins, receive clock 200 ppm off against ``tx_clk``
   :header-rows: 1

   * - Item
     - Blocks
   * - Write side's limit (16 entries)
     - 32
   * - Peak level in traffic, receive fast
     - 21
   * - Five low edges of ``tx*_ready``
     - 10
   * - Headroom at the upper end
     - 1
   * - Lowest level in traffic, receive slow
     - 13
   * - Half pair and read lag
     - 5
   * - Write lag
     - 6
   * - Headroom at the lower end, as the read side sees it
     - 2

The FIFO and its thresholds are kept. A sixth low edge would need more
entries, and the Gray pointers need a power of two, so the next size is 32
entries, over 4,300 more flops for the lane, which the frozen outline does not
hold. Lower thresholds would add to the upper end only what they take from the
lower end's 2 blocks.

Link-down flush
---------------

A direction is flushed when its link goes down, when DELAY is written, and
when DIR_CTRL.flush is written. The core side of its elastic buffer drops what
it holds, and the delay buffer's counters, the verdict line and the rewrite
state are cleared. The blocks dropped from the delay buffer and the line are
counted as flushed. The transmit FIFO is not cleared: it drains, and its read
side closes an open frame with EOFa as above, then sends its own fill. Nothing
that was in flight is sent after the link returns, because the delay buffer
restarts empty and refills from the new blocks.

While the link is down, no block from the rewrite stage is written into the
transmit FIFO, and fill inserted meanwhile is not counted. By the time the link
is down every real block has reached the FIFO or been flushed, so only
inserted fill is held back. A half pair still pending in the FIFO's write side
is completed at once, with an IDLE block, or with an (EOFa, IDLE) block if it
leaves a frame open, so that it reaches the read side before the FIFO has
drained. The FIFO therefore drains once after a link loss,
and a gate opened later by a register access or a reset does not refill it.
The direction's gate shuts once the flush is done, the FIFO is empty and its
underflow count has reached the statistics.

A stopped receive clock leaves the pair that it took on its last edge in the
pin register, and that pair is written into the elastic buffer on the first
edge after the clock returns. So when the link goes down while the pin
register holds a valid pair, the core side of the buffer drops the first pair
that arrives after the flush, without counting it. The core side takes the pin
register's valid flag through a synchronizer for this. The flag is steady when
the link goes down, since at every edge of a running clock without valid pairs
it is 0, so it is 1 only when the clock has stopped. With valid dropped and the
clock running, or after a receive reset, the pin register holds no valid pair
and nothing is dropped. A receive reset after the drop was armed clears it,
because the reset also clears the pin register before its pair can be written.

A flush takes 6 core cycles. The elastic buffer drops its content and is not
read, the blocks already read drain into the delay buffer, and a clear in the
last cycle resets the descrambler, delay buffer, line and rewrite state. Every
block read from the elastic buffer is either passed on or counted as flushed.
The frame tags keep counting across a flush, and every verdict still
outstanding is dropped. The direction accepts no block from its elastic
buffer until the flush is complete.

A receive reset flushes the direction as it begins. The flush starts at the
third core edge after the reset port falls, once the reset has passed a
synchronizer, and its clear comes 6 cycles later while the reset still lasts.
So a frame cut by the reset is closed at once, and the clock compensation
fills the transmit FIFO behind it. The buffer's drop and the direction's
flushing state (STATUS bit 6 or 7) then hold for as long as the reset lasts
and end at the fifth core edge after the port rises, or with the flush's 6
cycles if those end later. The start and the end can each come one edge
later when a synchronizer flop resolves late. Unless the reset takes the link
down, no pair received after it is dropped, because the first one reaches
the core side later than that.

Rate monitor
------------

The rate monitor measures each recovered receive clock by the gated-count
method of the frequency-meter monograph (section 6, Methods, figures 16 and
17). The core clock times a gate of G core cycles, and the receive side counts
its own clock cycles over the gate.

.. list-table:: Gates
   :header-rows: 1

   * - RATE_CTRL.gate
     - G (core cycles)
     - Nominal count at 425.0 MHz
     - ppm per count
   * - 0
     - 2,352,941
     - 1,000,000
     - 1
   * - 1
     - 235,294
     - 100,000
     - 10
   * - 2 and 3
     - 23,529
     - 10,000
     - 100

The offset is the count times the ppm per count, less 1,000,000.

Gates follow each other without a break. Each gate has a 2-bit gate number,
which the core side sends to the receive side in Gray code through a
synchronizer. When the receive side sees a new number, it captures its count
and the previous number, clears its counter and starts counting the new gate.
It returns the count and number to the core side by a request and acknowledge
handshake, with a flag that says whether it saw the start of that gate. The
core side takes a result only if the number is that of the gate that just
ended, the flag is set, and the receive clock did not stop during the gate.
The core side watches a toggle of the receive clock for that, and calls the
clock stopped after 16 core cycles without a change. A receive reset clears
the flag, so a gate cut by a reset is never reported. The first gate after a reset expects no result. The receive counter stops at
its largest value (0xFFFFF). A receive reset leaves the held results, which
only a core reset clears. If no accepted result arrives
within 1,024 core cycles after a gate ends, the status reports the clock
missing until the next valid result.

A write to RATE_CTRL restarts both gates. The result of a gate cut short by
that write is dropped, and so is the result of a gate that ended within 9
core cycles before the write. That result reaches the core side 6 to 9 cycles
after the gate's end, by the phase of the receive clock, and a write that
lands by then drops it.

Statistics
----------

Each direction has the 48-bit counters below, and a 32-bit hit counter per
rule. Counters wrap. A read of a counter's low word latches its high word,
which the next read of a high word returns (0 before any low-word read). Hit
counters are 32 bits and are read directly.

.. list-table:: Counters per direction
   :header-rows: 1

   * - Index
     - Counter
     - Counted where
   * - 0
     - frames (SOF words received)
     - decoder
   * - 1
     - jammed frames (a rule hit)
     - rewrite stage
   * - 2
     - fill blocks inserted
     - rewrite stage
   * - 3
     - fill blocks deleted
     - rewrite stage
   * - 4
     - R_RDY inserted
     - rewrite stage
   * - 5
     - R_RDY deleted
     - rewrite stage
   * - 6
     - code errors (blocks)
     - decoder
   * - 7
     - parity errors (words)
     - delay buffer
   * - 8
     - buffer overflow (blocks that find the transmit FIFO full)
     - transmit FIFO, write side
   * - 9
     - buffer underflow (the FIFO found empty after a pair from it)
     - transmit FIFO, read side, by handshake
   * - 10
     - codewords (receive codeword markers)
     - decoder
   * - 11
     - flushed blocks
     - delay buffer and rewrite stage
   * - 12
     - late verdicts
     - rewrite stage

Idle control and clock gates
----------------------------

The core clock feeds four regional gates (``u_dir_a``, ``u_dir_b``,
``u_match``, ``u_stats``) and one ungated branch for the idle control, the
register file and port, the trigger bus, the core side of the rate monitor
and the link activity synchronizers. Each gate's enable comes straight from a
flop of ``u_idle``.

Other regions and the ungated branch take a gated region's outputs (headers,
verdicts, the registered hit and counter increments) only in the cycle after an edge that
the region's gate passed, as the region's gate enable of the last edge shows.
An output that a shut gate holds is therefore taken once.

* A direction's gate is open while its link is up or its flush has not
  completed. It closes once the link is down, the flush is done and the
  transmit FIFO has drained with its underflow counted.
* The matcher and statistics gates are open while either direction's gate is
  open, and for 16 cycles after, so that events in flight are counted.
* A register access opens the gate of the region it addresses until the access
  completes.
* While the core side of a direction's receive buffer or the write side of
  its transmit FIFO is in a carried reset (a receive or transmit reset alone),
  that direction's gate is open, so that the reset reaches it even in idle.
* During a core reset every gate is open, so that synchronous resets reach
  every flop.
* GATE_CTRL can force any gate open or shut. A forced state overrides the
  automatic rules, but not a reset or a register access.
* In test mode every gate is open.

The transmit read sides run on ``tx_clk`` and are never gated. In idle (both
links down, core and cfg clocks running) only the trunk, the ungated branch,
the transmit read sides and leakage draw power.

Below the regional gates, and on the receive clocks and the ungated branch,
local gates clock the register groups that load rarely (the power section
lists them). A local gate's enable is high in every cycle in which a register
behind it can change, its reset and clears included, and each register keeps
its own load condition, so every register holds the same value in every cycle
as without the gate. The enables come from registers or a few gates of
registered signals, because a local gate sees the clock about one tree level
before the flops it drives. Its test input is ``test_mode``, as the regional
gates' is, so every flop shifts and captures in test, except the two flops of
each reset synchronizer, which are cleared asynchronously and are on no scan
chain (integration notes, Test). The transmit FIFO's
entry gates open on ``half_valid_q`` and the write pointer, since every write
completes a pending half pair, and not on the write itself, which is six or
seven gates deep.

Power
-----

At full load every lane of the card runs the sustained workload, so its power
sets the card's thermal budget. In release 1.0 the standard cells took
38.2 mW of it at TT (run r7), and 79% of that was the clock: registers clocked
at 1 GHz whether they load or not (20.1 mW) and the tree (10.1 mW). Register
data, logic and leakage took 8.0 mW. Release 1.1 must bring the standard-cell
power to at most 30.5 mW, 20% below, with every other target kept.

We gate every register group that loads in under half of its cycles and has 16
flops or more to a gate. The expected saving of a group is its clock power in
run r7's table times the share of cycles in which its gate stays shut. The
tree below a local gate stops with it. Its share is estimated from the leaf
level of the tree, about half of the tree's power, spread evenly over the
sinks.

.. list-table:: Local clock gates, both directions together
   :header-rows: 1

   * - Registers
     - Gates
     - Flops
     - Gate open in the workload
     - Expected saving (mW)
   * - transmit FIFO entries
     - 32
     - 4,320
     - 3.1% each
     - 5.0
   * - transmit FIFO half pair
     - 2
     - 136
     - 42%
     - 0.1
   * - receive buffer entries, on the receive clock
     - 16
     - 2,128
     - 12.5% each
     - 1.0
   * - delay buffer packing, write data and read capture
     - 16
     - 1,088
     - 28%
     - 1.0
   * - rewrite header capture, verdict table, last fill copy
     - 6
     - 716
     - 7%, 2%, 23 to 35%
     - 0.8
   * - matcher rule value, mask and action
     - 8
     - 1,592
     - never in the workload
     - 2.0
   * - matcher header hold, select, verdict and read data
     - 5
     - 645
     - 2 to 6%
     - 0.7
   * - statistics low and high parts, hit counters, read data
     - 33
     - 1,553
     - 0 to 2%
     - 1.8
   * - rate monitor results and register access
     - 2
     - 211
     - never in the workload
     - 0.2
   * - register file request, global and read registers
     - 3
     - 317
     - never in the workload
     - 0.4
   * - the tree below the local gates
     -
     - 12,706 sinks
     -
     - 3.2
   * - the 123 local gates themselves
     -
     -
     -
     - -0.1
   * - Sum
     - 123
     - 12,706
     -
     - 16.1

So we expect about 22 mW at the workload. Run r8 measured 21.48 mW, with the
register clocks at 6.9 mW and the tree at 6.1 mW. The candidates we dropped:

* The verdict line of the rewrite stage (912 flops a direction) loads on 85%
  of the cycles. Loading it only on valid blocks would save about 0.25 mW and
  change what its stale stages hold, which the CRC wait reads.
* The descrambler, decoder, pin registers and the transmit read side load on
  nearly every edge of their clock.
* The bus input registers of the regions (about 125 flops) load every cycle
  from a bus that changes while the region is shut.
* Flops of a higher threshold voltage: the RVT flop's clock energy in the
  Liberty is 2.6% below the LVT flop's, at most 0.3 mW on the registers that
  are left, for slower paths on every core register.
* The macros already raise their chip enable only on a real read or write,
  so their power (48.5 mW, a model estimate outside the target) is unchanged.

The tree builder builds the tree after gating, so its buffers are sized for
the loads that are left. The idle ratio's denominator falls by the saving,
but the idle run's power falls too, by the gates on the ungated branch, so we
expect the idle ratio to stay near 12%.

Spare cells
-----------

Spare cells go into the layout after the clock tree and before routing, so
that a later fix can be made in metal alone. Each region gets groups of 16
cells: two inverters, two NAND2, two NOR2, an AOI22, an OAI22, an AND2, an
OR2, an XOR2, a buffer and a tie cell that holds their inputs low, at the
group's place, and two scan flops with a tie cell of their own for their data
inputs. Direction A and B get 15 groups each, the matcher and the statistics
6 each and the shared units 4, spread over each region's area on a grid. That
makes 736 cells, about 1% of the placed cells. A group's flops stand beside
the driver of a leaf of the region's tree that no local gate drives, so they
clock in every cycle of the region's clock: the nearest such leaf to the
group's place among those that the fewest groups' flops took. Each spare flop
sits in the chain of that clock in front of a flop of its leaf, so its scan
path sees one clock, and takes its scan enable from the net of the scan
enable tree whose driver is nearest, so that no net of that tree gains a long
branch. The integration notes give the place of every group's gates and
flops.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Setup / hold uncertainty
   * - ``core_clk``
     - 1.000 ns
     - local PLL
     - 30 / 10 ps
   * - ``rxa_clk``, ``rxb_clk``
     - 2.3527 ns (425.0 MHz + 100 ppm)
     - recovered by each PHY
     - 70 / 10 ps
   * - ``tx_clk``
     - 2.3529 ns (425.0 MHz)
     - transmit reference
     - 70 / 10 ps
   * - ``cfg_clk``
     - 20 ns
     - management controller
     - 400 / 10 ps

All five are asynchronous to each other. Mode ``func`` has ``test_mode`` and
``scan_en`` at 0. Mode ``shift`` runs every clock at 10 ns (100 MHz) with both
at 1, and shifts the sixteen scan chains. Chains never cross a clock domain,
so shift needs no lockup latches.

Every crossing is one of these: the Gray pointers of the two receive buffers
and the two transmit FIFOs and the FIFO words that they qualify; the receive
pin registers' valid flags; the transmit read sides' drained flags; the rate
monitor's gate number, clock toggle and count handshake; the transmit side's
underflow events by handshake; the register port's request and acknowledge
with their held data; the link activity flags; and the reset bridges. Each has
a ``set_max_delay`` bound of at most 1.0 ns with its hold check removed. There
is no false or multicycle path inside a clock.

Resets
------

Each clock domain has its own active-low reset port. A reset is asserted
asynchronously at a reset synchronizer and released through it after two
edges of its clock. The logic behind it has synchronous resets. A reset of one
side of a FIFO or handshake is carried to the other side: both sides' reset
synchronizers take the AND of the two reset ports, so the two sides clear
together and neither accepts a transfer until both are out of reset. In test
mode a reset synchronizer passes its port straight through.

.. list-table:: Resets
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
     - the receive pin registers and buffer write side of that direction and
       its rate monitor receive side; carried to the core side of that
       buffer and of that rate monitor. The direction starts a flush when
       the core side of its buffer enters reset, without waiting for the
       link to go down, and stays flushing until the reset ends (see
       Link-down flush). The core side of the buffer stays in reset until the
       receive side is out of its own, so a receive clock stopped during the
       reset leaves no stale pair to be read.
   * - ``tx_rst_n``
     - 20 ns
     - both transmit read sides, the scrambler and the cadence counter; carried
       to the write sides of both transmit FIFOs
   * - ``cfg_rst_n``
     - 100 ns
     - the cfg side of the register port; carried to its core side

The minimum times cover four cycles of the slowest clock that each reset must
clear (cfg_clk for the core reset, which reaches the register port), with room
for the synchronizers. A receive clock that is stopped while its reset is
applied is cleared by the two edges of the release when it returns.

No port accepts a transfer while the logic behind it is in reset. Receive
pairs are dropped while the receive side or the core side of its buffer is in
reset. The transmit data and marker are 0 during a transmit reset, and the
transmit side sends its own fill while the core is in reset. ``reg_ack`` stays
low while either the cfg side or the core side of the register port is in
reset, and a request that is held across a reset is served after it.

Latency
-------

At D = 0 and nominal fill a block crosses from the receive pins to the
transmit pins in at most 60 ns. The budget below comes to about 58 ns.

.. list-table:: Latency at D = 0
   :header-rows: 1

   * - Stage
     - ns
   * - Receive pins to buffer write (1 receive cycle)
     - 2.4
   * - Buffer and pointer synchronization (3 core cycles and one entry)
     - 5.4
   * - Descrambler and decoder
     - 3
   * - Delay buffer at D = 0 (packing wait of up to 2 blocks, forward, gearbox)
     - 6
   * - Verdict line
     - 12
   * - Rewrite stage
     - 4
   * - Transmit FIFO write, synchronization (3 transmit cycles) and 6 to 7 entries of fill
     - 23
   * - Output register
     - 2.4
   * - Total
     - 58.2

The latency run of the testbench measures 53.5 ns (run r5).

Floorplan
---------

The die is about 200 x 133 um (1.5:1) at 53% starting utilization, counting the
synthesized cells at scan-flop area and the macros over the core area. The
outline is set from the first synthesis.

Direction A fills the lower band from west to east and direction B the upper
band from east to west, so the floorplan is symmetric under a 180 degree
rotation. Each direction's six macros stand flush with the core's south (A) or
north (B) edge in the middle of the band. They form three pairs that face each
other across a pin channel of about 10 um, since a macro's pins are all on one
edge. The channels hold the SRAM input flops, the read capture flops and room
for about five hold buffers per SRAM input. The receive buffer, descrambler,
decoder and write side of the delay buffer lie upstream of the macro row, and
the read gearbox, rewrite stage and transmit FIFO downstream. The shared units
and the clock root fill the middle band, with the matcher at the centre
because its header and verdict buses run to both directions.

::

   north: trigger (beside B's macro row), register port, cfg_clk
   +------+------------+----------------------+------------------+------+
   | txb  | B tx FIFO, | B SRAM x6            | B decoder,       | rxb  |
   | pins | rewrite    | flush with north     | descrambler      | pins |
   |      +------------+----------------------+------------------+      |
   |      | u_regs     u_match   root, u_idle     u_stats         |      |
   |      +------------+----------------------+------------------+      |
   | rxa  | A decoder, | A SRAM x6            | A rewrite,       | txa  |
   | pins | descrambler| flush with south     | tx FIFO          | pins |
   +------+------------+----------------------+------------------+------+
   south: core_clk, tx_clk, resets, scan

The west and east edges carry about 270 pins each, on M4 at four times the
track pitch, in about 55 um of each half edge. The trigger pins sit on the
north edge beside direction B's macro row, with their flops within a few um.
Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps over
the core, a macro grid that joins the macros' M4 supply pins to M5, and top
straps. IR drop must stay within 3% per rail with 1.2 mW per macro.

Cell budget
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Cells
     - Flops
   * - Each direction
     - 13,000
     - 5,400
   * - Jam matcher
     - 300 plus about 900 per rule
     - about 425 per rule
   * - Statistics
     - 4,500
     - 1,600
   * - Register port, crossings, read pipeline
     - 4,000
     - 500
   * - Rate monitor, idle control, trigger, resets
     - 1,400
     - 300

The flops take about 6,100 um2 at scan-flop area (0.3645 um2 each) and the
other cells about 2,900 um2, so with 4,500 um2 of macros the core needs about
25,500 um2 at 53%. ``JAM_RULES`` is set from the first synthesis to the value
within 4 to 16 that brings the placed count nearest the requirements' estimate
of about 50,000.

The first synthesis (run r1, 8 rules) counted more than the table above. The
planned size is taken from its placed unit breakdown, with the matcher scaled
to 4 rules:

.. list-table:: Planned size from the first synthesis, after placement
   :header-rows: 1

   * - Item
     - Run r1, 8 rules
     - Planned, 4 rules
   * - Each direction
     - 19,902 and 20,093
     - 40,000 for both
   * - Jam matcher (about 800 plus 1,800 per rule)
     - 15,198
     - 8,000
   * - Statistics, register port, rate monitor, idle control, trigger, resets
     - 16,100
     - 16,100
   * - Lane
     - about 71,300
     - about 64,000

So ``JAM_RULES`` is 4, the lowest value in the range, and the planned size is
about 64,000 placed cells, against the requirements' estimate of about 50,000.
Each direction is about 20,000 cells against the table's 13,000, and the
matcher costs twice the table's figure per rule. The clock tree, timing repair, the routing ECO and the spare cells add a few
percent on top (67,460 cells at run r5).

Clock plan
----------

The core clock enters at the south edge centre and runs as a planned trunk to
a root at the die centre, where it feeds the four regional gates and the
ungated branch. Each gate's enable flop is clocked at leaf latency while the
gate sees the trunk, so the enable gets the period less about 200 ps, with no
logic on the path. The SRAM clock pins hang on their direction's leaf tree and
are balanced with the flops. Each local gate is placed at the centre of the
registers that it clocks and gets a small tree of its own, and the tree
builder balances the branches behind local gates against the rest of their
region. Insertion delay through every level of gates must stay within 350 ps,
and the skew over every core sink within 80 ps, at the slow corner, so the trunk is routed on M6
and M7 with a double-width rule and the branches are balanced by script after
the tree is built. Each receive tree covers its own corner of the die, and the
transmit tree has two balanced branches to the south-east and north-west
corners, with skew within 80 ps. The Gray pointer buses are held to 500 ps of
skew.

Timing at the slow corner has these tight stages: the SRAM clock to output of
240 ps (with the 10% derate of a typical-only view) into the capture flop in
the pin channel, the insert or delete decision, and the matcher's 192-bit
compare and reduction, split over two cycles.

Standard cells use LVT first and RVT where slack allows. SLVT is used only by
timing repair, and at most 25% of cells.
