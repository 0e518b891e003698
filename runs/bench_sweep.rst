Bench sweep: every bench test over 50 and 100 random streams
=============================================================

``make bench-sweep`` builds the lane bench once with the sign-off's options
and runs each test of the bench list with ``+seed=1`` to 50 (here also to 100),
eight at a time. The sign-off runs one stream per test, so the sweep is where a
fault that shows in one stream in twenty turns up. It ran on the RTL and bench
as they stood before the fixes of review findings 15 to 22, on the fixes merged
with the new runs, and on the bench branch after its last change.

.. list-table:: Before and after
   :header-rows: 1

   * - Commit
     - Streams
     - Runs
     - Failed
     - Failing runs
   * - b690fa6 (RTL and bench before the fixes)
     - 1 to 50
     - 600
     - 10
     - delays at 7, 9, 11, 26, 35, 41; linkloss at 9; resets at 12, 15, 17
   * - main 13a771c merged with bench 782cdde (fixes and new runs)
     - 1 to 50
     - 600
     - 27
     - resets at 26 seeds; late at 20
   * - 2425b7e
     - 1 to 50
     - 600
     - 0
     -
   * - 2425b7e
     - 1 to 100
     - 1,200
     - 2
     - resets at 53; workload at 62
   * - 2bb1695
     - 1 to 100
     - 1,200
     - 1
     - resets at 53
   * - 9e169a5 (receive reset fixed, resets at 53 in the list)
     - 1 to 100
     - 1,200
     - 20
     - fifo at 12, 16, 18, 27, 30, 40, 43, 61, 64, 74, 76, 78, 81, 84, 90,
       92, 93, 94, 97, 99
   * - 954fff2 (fifo run's gaps wait for the insert threshold)
     - 1 to 100
     - 1,200
     - 1
     - fifo at 30
   * - 6954532 (fifo run's gap behind the header at the buffer output)
     - 1 to 100
     - 1,200
     - 0
     -

Before the fixes
----------------

None of the ten failures came from the RTL::

   delays    7  FAIL direction A counter codewords = 156, expected 157 to 157
   linkloss  9  FAIL txB: unexpected word D:346ba928, nothing expected
   resets   12  FAIL txA: word D:f8c39364 where D:073c6c9b was expected (block 28009, ...)

The delays failures were the bench's: the pair that the lane then dropped after
a link loss by valid still had its codeword marker expected. The linkloss
failure was the bench's too. At D = 768 the first block after a link return,
which a cleared descrambler decodes into a data word and an ordered set, left
the delay buffer 770 blocks later, by when the bench's 32-word list of such
words had forgotten it. The resets failures were the reference model's: it
inverted a CRC word as soon as the frame's EOF had been received, and a link
loss then cut the stream with the EOF still in the delay buffer, so the lane
rightly sent the word plain before its EOFa. The bench, the list and the model
were fixed, and all 600 runs passed.

A first version of the fill choice after a flush chose each block to be a code
error for a cleared descrambler by itself. A block's type byte depends only on
the history, so the choice could not work, and 28 resets_all runs failed on it.
The version kept chooses the block ahead for the next block's type byte.

After the fixes
---------------

The fixes and the new runs, merged, failed 27 runs::

   resets  4  FAIL direction B counter underflow = 6, expected 5 to 5
   late   20  FAIL txB: word K:95f5f5 where D:ea834e82 was expected (block 610, ...)

Both were the bench's. A link lost by valid inside a frame may count a second
underflow, as the specification now states, and the bench expected one. A CRC
gap of up to 25 pairs runs the transmit FIFO empty, and the bench sent the next
frame after a few fill blocks, so it ran the FIFO empty as well. The bench now
sends 80 fill blocks after such a gap. With both changed, and half the late
run's CRC gaps short again (the mutant draw needed them), 600 of 600 passed.

Seeds 51 to 100 found two more::

   workload  62  FAIL txB: word K:b55656 where K:954a4a was expected (block 10085, ...)
   resets    53  FAIL direction B counter underflow = 6, expected 5 to 5

The workload failure was the bench's. Its random rules included an insert rule
with N = 15 that hit half the frames, the R_RDYs took every fill block of the
short gaps, and with the run's random ready-low edges direction B overflowed
(42 blocks). The interface supports its ready pattern only with two deletable
fill blocks in each gap, and the workload now keeps them.

The resets failure at seed 53 is the RTL's, and stays open. A receive reset
clears the receive side's link activity flag. When the flag was 1, the idle
control sees a change and brings the link up for 64 core cycles although no
pair has arrived. The direction's gate opens, fill is inserted and counted, the
transmit FIFO refills, and when the link goes down again it drains and counts a
second underflow. In the run this follows the receive reset that direction B
takes behind its shut gate, with the link down by valid::

   51423.3 ns  rxB reset behind a shut gate, link down by valid
   51512.6 ns  underflow of the link loss
   51687 ns    link up during the receive reset, no valid pair
   51751 ns    link down again
   51766.7 ns  second underflow

The bench accepts a second underflow wherever the link is lost inside a frame,
so it sees the fault only when the stream had left no frame open, as at seed 53.

After the receive-reset fix
---------------------------

The RTL was fixed for the fault that stream 53 of the resets run found (design
review, finding 23), and the resets run took stream 53 in place of stream 4.
The next sweep failed 20 fifo runs, all on the run's own check that its
one-pair gaps fall at the insert threshold::

   fifo  12  FAIL direction B: level up to 18, not at the insert threshold

The gaps started as soon as the receive clocks went slow, and link start can
leave the level at up to 19, which the slow side lowers by only one block in
5.9 us. The streams that reach it moved with the RTL change. The run now waits
until DIR_STATUS reads a level of 15 or less before the gaps start, and its
check allows 17, the threshold with the half pair and one block of the
decision's lag. The fifo run also gained the level band check for finding 14.

The sweep after that failed one run of 1,200::

   fifo  30  FAIL txB: word K:b53535 where K:954a4a was expected (block 13804, received at 16912.151 ns)
   fifo  30  FAIL txB: 19 fill blocks sent in a gap of 0, not the gap's own with deletions or copies

The RTL was not at fault. The run drew the one-pair gap's place from the
first payload word, and a block leaves the delay buffer only when the block
D + 2 after it arrives. At D = 0 a gap after payload word 0 to 2 therefore
held the header's last block back at the buffer output, the verdict came one
cycle after the SOF left the line, and the lane passed the frame and counted a
late verdict, as the specification says. The RTL of 2bb1695 fails the same
stream in the same way with this bench. The gap now starts at least 2D + 3
words into the payload. The sweep at 6954532, the commit of the sign-off run
r6, passed all 1,200 runs (streams 1 to 100 of all twelve tests).

Streams kept
------------

The sign-off takes at most twelve runs, so each stream that found a fault
replaces its test's default stream: delays at seed 7, linkloss at seed 11 (the
seed 9 stream before the bench changes; seed 11 fails the same way with the
old list), late at seed 2 (the seed 20 case after the gap spread changed), and
resets at seed 53, the stream of the RTL fault, in place of seed 4 (a fault
of the bench, since fixed). The workload keeps its default stream, since the
power estimate takes the run by its name.

Not checked
-----------

The sweep varies the stream and not the start state: every run starts from the
random state of ``+verilator+seed+1``, as the sign-off does. It ran on the RTL
alone, not on a netlist.
