Bokhtar-BZD specification
=========================

Bokhtar-BZD is the block decompressor of the archive accelerator's storage channel. It takes bzip2 streams on a 64-bit
AXI4-Stream, splits them into blocks, decodes up to ``LANES`` blocks at once in independent lanes, and returns the
bytes on a 256-bit AXI4-Stream, each beat tagged with its block's sequence number. A request/acknowledge register port
on its own clock enables it and reads its counters. The accelerator carries two instances, one per channel.

The design is built in ASAP7 with OpenROAD-flow-scripts at 850 MHz at the slow corner. It has two levels: the lane
``bzd_lane``, hardened once and placed ``LANES`` times, and the top ``bzd_top``, which holds the lanes and the shared
logic. All SRAM macros are in the lanes, 13 in each, 78 in the six-lane build. The ports, beats, registers and resets are
specified in the interface document, and the lane's internal units in the lane microarchitecture document.

Data flow
---------

The block scanner sits at the west end of the spine. It compares every bit offset of each ingress word, in a 112-bit
window with the previous word, against the block magic and the end-of-stream magic, checks stream headers, and
numbers the blocks. It shifts each block so that the bit after its magic is bit 0 of a load word and streams it into
a free lane at up to eight bytes a cycle, with the bit count of the last word. A block that passes 4 KiB is cut there
and marked oversize. The dispatcher picks free lanes in rotation and stops the ingress when no lane can take a block
or the reorder window is full.

Compressed data holds either magic by chance about once in 2^47 bit offsets, which at full rate is every few hours on
each channel. The scanner therefore takes a later block magic as a boundary only when the randomised bit after it is
0 and its origin pointer is below 2,048, and an end-of-stream magic only when it is followed by zero padding and then
the end of the packet or a new stream header. About one false match in 2^14 still passes. The lane catches it because
its end-of-block symbol does not end at the loaded length, so the block reports a boundary error and the stream is
reported bad. A block magic that fails the test is passed to the lane as a mark. If the block before it ends exactly
there, the block is good and the header at the mark is reported as a next-header error, so a real block with an
illegal header neither destroys the block before it nor goes unreported.

Each lane decodes one block and returns 256-bit beats on its ``out_`` channel and a completion record with its CRC and
status on a separate ``done_`` channel. The record is raised when the CRC compare completes, whether or not the last
beat has been taken, so that a merge that holds the last beat for the record cannot deadlock. The egress merge at the
east end of the spine takes beats from the lanes in rotation, tags each with its sequence number, and sends each
block's status beat once both its record and its last data beat are in. The CRC combine folds the block CRCs in
sequence order from a table of 16 entries indexed by the low four bits of the sequence number and compares the result
with the stored stream CRC.

A slow block must not let later blocks overrun the combine table or the consumer's reorder buffer. The dispatcher
therefore holds block s until the final beat of block s - 16 has been accepted at the egress. This window of 16 blocks
is the consumer's reorder depth. Holding until the final beat, not only until the CRC is combined, keeps block s + 16
out of the consumer's slot while the last beats of block s wait behind backpressure.

A lane holds at most two blocks and takes a new load only while it holds at most one.

Lane pipeline
-------------

=======  ===============================================  =====================  =====================================
Phase    Work                                             Worst-case cycles      Notes
=======  ===============================================  =====================  =====================================
load     64-bit words into the compressed buffer          512                    beside phases B and C of the block
                                                                                 before
A        header: CRC, randomised bit, origin pointer,     90
         symbol map, tables, selectors
A        code lengths and table build                     1,960                  6 tables of 258 lengths, one length
                                                                                 a cycle; the sort of table t runs
                                                                                 while table t+1 is decoded
A        Huffman, move-to-front and zero runs             2,220                  one symbol a cycle, four cycles a
                                                                                 table switch, zero runs written
                                                                                 eight bytes a cycle
B        cumulative count and scatter                     2,200                  one next-pointer entry a cycle
C        chase, RLE1, CRC-32 and packing                  2,100 for text         one chase step a cycle, RLE1 up to
                                                                                 four bytes a cycle
=======  ===============================================  =====================  =====================================

Phase A of the next block overlaps phase C of the current one. Phase B is serial, because it empties the move-to-front
buffer and fills the next-pointer vector. A block therefore costs B plus the larger of A and C:

.. math::

   T_{block} = 2200 + \max(90 + 1960 + 2220,\ 2100) = 6470 \text{ cycles}

against the 8,000 that the throughput needs, a margin of 19%. No clearing pass is needed, because a 128-bit
first-touch vector makes each count word read as zero until it is first written in the block.

A full block decodes to at least 1,639 bytes (runs of four with a count of 0). A lane then gives
1,639 / 6,470 = 0.253 bytes a cycle, and about 0.31 for text-like data, against the 0.25 required for each lane. Six
lanes give at least 1.52 bytes a cycle. A block whose RLE1 output passes about 15,000 bytes is bound by its output instead, at four bytes
a cycle.

Decoding stops with a format error, and emits no data, on the conditions listed in the interface document. All of them
are found in phase A, before any output. A CRC mismatch is reported after the data.

Memories
--------

======================  ======================  =====  ==========================================================
Role                    Macro                   Count  Use
======================  ======================  =====  ==========================================================
next-pointer vector     ``fakeram7_256x32``     8      2,048 entries of an 11-bit pointer and a byte, entry i in
                                                       bank i mod 8 at address i div 8
compressed block        ``fakeram_256x64``      2      4 KiB, even and odd words apart so that two words can be
                                                       read a cycle
move-to-front output    ``fakeram_256x64``      1      2,048 bytes, eight to a word
code tables             ``fakeram_256x64``      1      for each table 3 words of length counts and 37 words of
                                                       symbols packed seven to a word, 240 words in all
byte counts             ``fakeregfile_128x64``  1      256 counters in the two halves of each word, read and
                                                       written in one cycle with a bypass; in phase A it holds
                                                       code lengths and sorts symbols with its write mask
======================  ======================  =====  ==========================================================

Every macro sits behind a wrapper module. The kit ships no usable model of ``fakeregfile_128x64``, so the project
writes one. All three macros have only typical Liberty views, so their delays are derated by 10% and every timing
figure that rests on them is an estimate.

Lane count
----------

``LANES`` in ``bzd_pkg`` is set once, after the first synthesis of both levels, to the value from 6 to 8 whose total
cell count (top plus ``LANES`` lanes) comes nearest 240,000. Throughput scales at 0.25 bytes a cycle for each lane.

The first synthesis of each level in the physical flow (``1_synth``, mapped at the slow corner with LVT first, macros
and the lane as black boxes, before scan) gave the counts below. Buffers and ties are counted apart, as the sign-off
command counts logic cells. The top was synthesized with eight lane instances.

====================  ==========  ================  ==========  ==========
Level                 All cells   Buffers and ties  Logic       Estimate
====================  ==========  ================  ==========  ==========
``bzd_lane``          39,702      3,148             36,554      28,000
``bzd_top`` alone     25,643      2,115             23,528      16,000
====================  ==========  ================  ==========  ==========

======  ===========================  ===========================
LANES   Total logic cells            Total cells
======  ===========================  ===========================
6       242,852                      263,855
7       279,406                      303,557
8       315,960                      343,259
======  ===========================  ===========================

Six lanes come nearest 240,000 on either count, 1% over in logic cells, so ``LANES`` is 6 and the design holds 78
macros. The lane is 31% over its estimate of logic cells and the top 47%. The lane's move-to-front list and table
builder and the top's merge, with its registers that take each lane's 306-bit output on arrival, account for most of
it. A generic mapping of the same RTL with ABC gave 28,556 cells for the lane and 18,628 for the top; the flow maps
without ABC, which costs cells and gains timing. Lane i stands in column i mod 3 counted from the west, lanes 0 to 2
in the south row, and the two lanes of a column share one reset retiming stage.

Clocks, resets and modes
------------------------

=============  =============================  ========  ===================================================
Clock          Port                           Period    Notes
=============  =============================  ========  ===================================================
``core_clk``   ``core_clk``, ``clk`` at the   1.176 ns  SS, 0.63 V, 100 C, 5% OCV, setup uncertainty 35 ps,
               lane                                     hold 10 ps; hold also at FF
``csr_clk``    ``csr_clk``                    5.0 ns    asynchronous to ``core_clk``
=============  =============================  ========  ===================================================

The modes are ``func`` and ``shift``. In ``shift`` both ``scan_en`` and ``test_mode`` are 1 and both clocks run at
10 ns. Each mode has its own SDC at each level.

Each reset is asserted asynchronously and released through a two-flop synchronizer in its own domain. The top retimes
the synchronized core reset through one register stage at each lane column, so the lane's ``rst_n`` is a synchronous
input, and the lane resets synchronously. The kit's scan flops have no asynchronous reset, so apart from the reset
synchronizers every flop is reset synchronously, and the ports that must not accept a transfer during reset are gated
by the asynchronously asserted synchronizer output. The core reset has a second synchronizer beside the egress pins
for the gate on ``m_axis_tvalid``, since the path from the one at the clock corner crosses the whole die.

The register port crosses into the core domain by a four-phase handshake. Request and acknowledge each pass through a
two-flop synchronizer, and the address, direction and write data are held in flops without reset for the duration of
the transfer. Each reset reaches the other domain through a two-flop synchronizer that asserts and releases on the
receiving clock, and the receiving side clears its half of the handshake synchronously, between transfers. An
asynchronous clear there could change the core's write enable inside its setup window, or drop ``csr_ack`` at any
point in a ``csr_clk`` cycle. Every crossing is bounded by a ``set_max_delay`` of one core period, without clock
groups. The minimum reset lengths in the interface document cover these synchronizers and the lane reset stages.

Floorplan
---------

The top is a 2:1 rectangle. The six lanes stand in two rows of three, the south row in R0 and the north row mirrored in
MX, so that every lane faces a horizontal spine along the middle. A lane's pins are on its edge that faces the spine,
with the clock pin at the centre. The spine holds the scanner at its west end beside the ingress pins, the register
block at its west end near the register port pins on the south edge, and the merge and CRC combine at its east end
beside the egress pins. Lanes route on M2 to M5, so the top routes its long buses on M6 and M7 over the lanes.

Lane size. Lane utilization is measured on the final layout as cells, taps, spares and macros (no fill or decap) over
the core area, and must be 52%.

=====================================================  ============
Item                                                   Area (um2)
=====================================================  ============
8 x ``fakeram7_256x32`` (8.36 x 42.0)                  2,809
4 x ``fakeram_256x64`` (16.72 x 42.0)                  2,809
``fakeregfile_128x64`` (8.36 x 33.6)                   281
synthesized cells in the flow                          5,075
growth through scan, the clock tree and repair, 33%    1,675
spares, 3.5% of cell area                              240
total                                                  12,889
core at 52%                                            24,790
=====================================================  ============

The growth is the one measured from synthesis to global routing on the first lane layout, at 151 by 145 um, where the
lane reached 59.9% and so needs the larger core above.

The 2:1 rule fixes the lane's aspect from the spine height S, the die margin m and the 12 um channels. With lane width
w and height h, the top is 3w + 24 + 2m wide and 2h + S + 2m high, so w = (4h + 2S + 2m - 24)/3. A spine of 24 um and
margins of 6 um give w = (4h + 36)/3, a lane of about 189 by 133 um and a top of about 603 by 302 um. The outline is
fixed at RTL freeze from the measured cell area and growth.

Inside a lane seen in R0, the eight next-pointer banks lie along the edge away from the pins as four pairs, one of
each pair mirrored, each pair facing a pin channel, with the chase and scatter logic just inside them and the count
memory at the end of that row. The compressed-block pair stands on one side edge near the bit reader, and the
code-table and move-to-front memories on the other side edge near the decoder, each turned so that its pins face
inward. The move-to-front list sits at the centre, and the RLE1, CRC and packer logic near the output pins.

Clock tree and power
--------------------

The clock enters at the top's southwest corner. A buffered trunk on M6 and M7 runs up the west margin into the spine
and along it, with one tap for each lane column driving the two facing lane clock pins. The tree takes each lane clock
pin as a sink with the lane's own insertion delay, so that top and lane flops are balanced.

============================================  ==========
Insertion from ``core_clk``                   Budget
============================================  ==========
top trunk to the far tap (about 600 um)       300 ps
lane tree                                     250 ps
total, against a limit of 595 ps              550 ps
============================================  ==========

This holds only with LVT clock buffers, so LVT is the first threshold that the flow names. Skew across all lanes must
stay within 100 ps. Both figures are measured flat.

The lane's tree is built by the tree builder on x12f, x16f and x24 LVT buffers, with leaf clusters of at most 16 sinks
within 30 um. The memories' clock pins and the spare flops leave the clock net before the tree is built and join the
register leaf nearest to them afterwards, because the tree builder would give the memories a tree of their own that
arrives well before the flops, and the spares leaves of their own. The top's trunk as planned above is not built yet.
The tree builder builds the top's whole tree from the clock pin and takes each lane clock pin as a sink with the lane's
insertion delay from its timing view. The tree-building trials, a trunk of x24 buffers among them, and their figures
are in the run records.

Port budgets count from the mean clock arrival at the registers of the level, as the sign-off command measures them,
and the registers on port paths must lie near that mean. With top and lane flops balanced at about 550 ps, the egress
output flops launch near the mean arrival and have the full 1,176 - 590 - 35 = 551 ps for clock-to-output, the port
buffer and the wire. Clocking the egress flops from early trunk taps would move them away from the mean and break the
port-register skew limit instead.

The lane grid has M1 and M2 rails and M5 straps over the macros' M4 supply pins, with M5 as its top supply layer and
its pin layer. The top adds M8 and M9 straps and joins them to the lane M5 pins and its own rails by via stacks. Supply
enters from a bump array at a 50 um pitch for each rail, each bump modelled as feed points along the M9 straps under
its 16 um pad. The static drop limit of 3% on each rail is shared as 0.5% in the lane and 2.5% in the top, since the
drops of the two levels add. For the drop analysis each ``fakeram7_256x32`` draws 1.2 mW and every other macro 2.0 mW,
so the macros alone give about 1 W/mm2 over a lane and the logic about 0.3 W/mm2 more.

Timing risks
------------

================================  ========================================  =====================================
Path                              Budget at SS                              Plan
================================  ========================================  =====================================
pointer chase: bank read, 8-way   240 ps read, 130 ps select, 60 ps         banks in facing pairs around the
select, address to eight banks    fan-out, 55 ps setup (485 of 1,141 ps)    chase logic; select by a registered
                                                                            bank index
move-to-front: index to 256       about 450 ps                              index register duplicated for each
entries and the 256-to-1 read                                               group of 16 entries
Huffman: limit compare, length,   about 450 ps                              the next table's limits loaded into
window shift                                                                a second register set during the
                                                                            current 50 symbols
lane to merge across the die      about 550 um of wire                      flop at both ends, repeaters on M6
                                                                            and M7, registered ready
================================  ========================================  =====================================

Lane port budgets
-----------------

Every lane output is a flip-flop whose wire crosses up to about 550 um of the top to a flip-flop in the spine, and
every lane input is reached the same way from a top flip-flop. The lane budgets divide this one-cycle path between the
levels. The estimate below was timed in OpenSTA on a chain of LVT cells at the slow corner with the 5% derate, over
M6 with the kit's estimated 11.9 ohm and 0.176 fF per um, so it is only a guide until the top is routed.

==========================================================  ===========
Part of a lane-to-top path                                  Estimate
==========================================================  ===========
clock-to-output of the launching scan flop                  80 ps
port buffer driving the wire                                45 ps
550 um of M6 with one repeater                              220 ps
setup of the capturing flop, at the slow slew of the wire   55 ps
clock uncertainty                                           35 ps
clock skew, each level's port registers within 30 ps        60 ps
total, of 1,176 ps                                          495 ps
==========================================================  ===========

The lane constrains every port except ``clk`` with an external delay of 650 ps, as inputs and as outputs, counted
from the mean clock arrival at its registers, and a minimum delay of 0. An output then has 1,176 - 35 - 650 = 491 ps
inside the lane for its clock-to-output and port buffer (about 125 ps), and 650 ps in the top for the wire, the setup
and the skew (about 335 ps). An input has 650 ps in the top for the launching flop, its buffer, the wire and the skew
(about 405 ps), and 491 ps in the lane for the input buffer and the setup (about 100 ps). The tighter side, the top's
share of an input path, keeps about 245 ps for detours around the lanes and a second repeater. The scan ports share
these budgets, since the chains pass from lane to lane over the same kind of wire. In the shift mode every lane port
is at 20% of the 10 ns period, 2 ns, as at the top.

Test and the metal-only revision
--------------------------------

Full scan covers both levels. The lane has 8 chains and the top 16, each top chain passing through three lane chains.
The register-domain flops lead chain 15 and join its core part through a lockup latch. Otherwise a chain stays in one
clock domain, and no chain ends on a synchronizer's first stage. Clock gates are the kit's ICG cells behind a wrapper,
with their test enable on ``scan_en``.

The flow swaps every flop without an asynchronous reset for the scan flop of the same drive and threshold after the
floorplan, and stitches the chains once cells have a location. The kit's scan flop has only an inverted output, so each
flop inverts the shifted data. In the lane the flops are cut into eight vertical strips of equal count, and each chain
runs down the west half of its strip and back up the east half, so that both ends lie near the pins. At the top the RTL
joins chain k of the top to chain k mod 8 of each lane in row k / 8, from west to east, and the flow stitches the top's
own core flops behind the last lane, in 16 strips by x from east to west. Chain 15 starts with the register-domain
flops, nearest first from its ``scan_in`` pin, and a ``DLLx1`` lockup latch on ``csr_clk`` hands their data to the
first lane half a cycle late. The flops of the reset synchronizers have an asynchronous reset and no scan twin, so
they stay out of the chains, and ``test_mode`` takes each reset around its synchronizer.

Spare cells take 3 to 4% of cell area in the lane and in the top, in groups placed so that every row point lies within
30 um of a group. Each group holds flops on the nearest clock leaf and in a scan chain, and a mix of inverters, NAND,
NOR, AOI, OAI and XOR cells with tied inputs.

The share is counted against the standard cells of the level, without taps, fill, decap and macros. The groups are
placed after global placement by a greedy cover of the rows' free area with a reach of 24 um, which leaves 6 um of the
30 um for legalization and the group's own size. A lane set holds two scan flops, two each of ``INVx4``, ``BUFx4``,
``NAND2x2`` and ``NOR2x2``, one each of ``AOI22x1``, ``OAI22x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x2`` and
``NAND3x1``, and a tie cell, all LVT. The top's narrow margins need many small groups, so its set holds one of each
kind. The sets are shared out evenly over the groups until the share reaches 3.6% at placement, which the tree and
timing repair dilute to about 3.3%. The spare flops take the clock port's net, so the tree puts them on its nearest
leaf, and the stitch puts them in a chain like any other flop. Their data input is tied low.

Revision A1 changes V1 and the layers above only, with the clock tree frozen, for two changes. The merge holds each
block's last data beat until its lane's completion record arrives and flags a CRC mismatch on that beat, instead of
sending a status beat. A block with no data (a format error) keeps its status beat, since it has no last data beat to
carry the flag. Each lane gains a sticky status bit (``stat_[3]``) for an origin pointer at or beyond the block length,
apart from the format error. A0 already carries the status beat logic, the reserved status bit wired through the top
to its register bit, and the completion channel, so that neither change adds a port at either level.

Sign-off
--------

Each level has a configuration in ``signoff/`` that includes its limits from the specification. The project's own
scripts measure what the sign-off command does not: the SLVT share of cells (at most 25%), insertion delay and skew,
lane utilization and channel widths, spare-cell share and reach, the scan shift through every chain, a four-state
reset check, flat timing across the hierarchy, and the layer XOR of A1 against A0 below V1.

The lane utilization is taken as met between 51.5% and 52.5%, the values that round to 52%. The spare share is counted
against the level's standard cells with the spares, without taps, fill, decap and macros, and the reach is sampled
about every micron along every row outside the macros.

RTL freeze
----------

The RTL is frozen at commit f926158. From there on an RTL change needs a reason from a report, a review or a failing
test, and its commit gives that reason. The layouts of the first full pass were built from the RTL before the freeze
(the lane from commit 4287d74, the top from commit a81483c), so the next build of both levels is the first from the
frozen RTL.
