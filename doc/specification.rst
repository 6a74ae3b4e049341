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
or the reorder window is full. After ``core_rst_n`` the first block goes to lane 0, and each later block to the first
free lane after the lane loaded last, in lane order and from lane 5 back to lane 0. While a packet pauses, up to
its last five ingress words (320 bits) stay in the scanner until the packet goes on or ends, so a block that starts in
them is not yet in a lane and shows no lane busy.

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
beat has been taken, so that a merge that holds the last beat for the record cannot deadlock. The egress merge
collects the beats and records of all lanes along the spine, described below, and sends each block's status beat once
both its record and its last data beat are in. The CRC combine folds the block CRCs in sequence order from a table of
16 entries indexed by the low four bits of the sequence number and compares the result with the stored stream CRC.
Each stream end from the scanner (its next sequence number, stored CRC and code) waits at the combine until its
stream's blocks are folded and its stream beat is taken, in a queue of 16 entries whose head is a register. Sixteen
entries give one stream end to each block of the reorder window, so with streams of one block or more the queue
fills only while the window is full or the oldest stream's beat waits at the egress. A stream with no block (an
empty stream, or one whose header fails) takes an entry too, so 16 of them behind a slow block hold the scanner.

A slow block must not let later blocks overrun the combine table or the consumer's reorder buffer. The dispatcher
therefore holds block s until the final beat of block s - 16 has been accepted at the egress. This window of 16 blocks
is the consumer's reorder depth. Holding until the final beat, not only until the CRC is combined, keeps block s + 16
out of the consumer's slot while the last beats of block s wait behind backpressure.

A lane holds at most two blocks and takes a new load only while it holds at most one.

Egress merge
~~~~~~~~~~~~

The merge is distributed along the spine, so that any cut of the spine carries one beat stream and one record stream.
Each lane column has a column stage (``g_column[c].u_column``, ``bzd_merge_column``) between its two facing lanes, c
and c + 3. It takes their ``out_`` and ``done_`` channels and the two streams of the column to its west, and passes one
beat stream and one record stream east. The end stage (``u_merge_end``, ``bzd_merge_end``) beside the egress pins takes
the streams of the eastmost column, issues the status beats, and drives the egress register.

===============  ====================================================  ==============================================
Stream           Fields                                                Rate
===============  ====================================================  ==============================================
beat             data 256, keep 32, last, sequence number 16, in all   one beat a cycle
                 305 bits
record           sequence number 16, computed and stored CRC 32        one record every two cycles
                 each, CRC mismatch, error code 4, next-header
                 error 2, output bytes 24, in all 111 bits
===============  ====================================================  ==============================================

Every valid and every ready between the stages, and to the lanes, comes from a flip-flop, so no combinational path
runs along the spine. A column stage grants ready to one source a cycle ahead, and only when its spare output register
will be empty in that cycle, so a source that sees ready always finds room. Its beat output is a register with a spare
behind it, which keeps one beat a cycle moving while the stage to the east keeps ready high. Turns go round the lanes
by number, and the west stream takes the turns of all lanes to the west of the column, so column c gives the west
stream 2c of every 2c + 2 turns. Every lane gets an equal share of a saturated egress while all lanes have beats. The
west stream keeps the turns of western lanes that are idle, so with only some lanes busy the busy lanes of the
eastern columns get fewer turns (with lanes 0 to 2 idle, lanes 3, 4 and 5 get 8, 4 and 3 of every 15 beats), and
nothing is lost or reordered. A waiting lane sees at most five other grants before its own at each column. Over any
stretch in which every lane keeps a beat waiting, the lanes' counts of data beats taken at the egress differ by at
most two. Records take the same path through one register in each column, the west stream and the two lanes in
rotation.

The end stage takes beats into a register pair whose ready is a flip-flop, and sends to the egress register, in this
order of priority, the stream beat from the CRC combine, the block status beat held in its turn register, and the data
beat at the head of its input. Each data beat is tagged with its sequence number on the way.

Because beats and records travel on separate streams, a later block's last beat can reach the end stage before an
earlier block's record, or the other way round. The end stage therefore takes every record on arrival, whatever the
beats do, into a table of 16 entries indexed by the low four bits of the sequence number. An entry also notes when its
block's last data beat has gone to the egress register and when its turn has been taken. The status beat is due once
the record is in and either the last data beat has gone or the block has a format error. Due entries are picked in
rotation into the turn register, which holds the picked entry's sequence number, slot, flags, CRCs, code and byte
count, at least one cycle ahead of the status beat. The status beat is made from that register and writes the block's CRC into
the combine table. The egress word's select and the block result therefore start from flip-flops and not from the pick
among 16 entries, which is what revision A1 builds on (below). A status beat enters the egress register at the
earliest three cycles after the last data beat of its block, and data beats go on meanwhile. When the egress register
pair holds both beats, the status beat can follow the last data beat at the port in the next cycle. An entry is freed
only when the final beat of its block is accepted at the egress. The reorder window keeps block s + 16 from starting
before then, so a record never meets an occupied entry and the record stream never stops.

Revision A1 holds the last data beat of a block at the head of the end stage's input until the table entry of its
block holds the record, and takes the beat's flags from that entry. The record arrives however the beats are held, so
the hold cannot deadlock.

A core reset clears every stage and the table at once. Beats and records held in the merge are lost, with the blocks
that they belong to.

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
C        chase, RLE1, CRC-32 and packing                  2,100 for text, N / 4  one chase step a cycle, RLE1 four
                                                          for N output bytes     output bytes a cycle from up to four
                                                                                 runs or single bytes
=======  ===============================================  =====================  =====================================

Phase A of the next block overlaps phase C of the current one. Phase B is serial, because it empties the move-to-front
buffer and fills the next-pointer vector, and it waits for the chase of the block before, which stops while RLE1's
token queue is full. A full block of N output bytes therefore costs B plus the larger of A and C:

.. math::

   T_{block} = 2200 + \max(90 + 1960 + 2220,\ 2100,\ N / 4) = 2200 + \max(4270,\ N / 4) \text{ cycles}

This is 6,470 cycles up to N = 17,080, a margin of 19% against the 8,000 that the throughput needs, and reaches 8,000
at N = 23,200. Above 17,080 bytes a block is bound by its output, which RLE1 sustains at four bytes a cycle whatever
the mix of runs and single bytes. In the lane bench's workload test, full blocks of 21,269 and 22,905 output bytes
take 7,490 and 7,897 cycles. No clearing pass is needed, because a 128-bit first-touch vector makes each count word
read as zero until it is first written in the block.

A full block decodes to at least 1,639 bytes (runs of four with a count of 0). A lane then gives
1,639 / 6,470 = 0.253 bytes a cycle, and about 0.31 for text-like data, against the 0.25 required for each lane. Six
lanes give at least 1.52 bytes a cycle. A full block of more than 23,200 output bytes takes longer than 8,000 cycles,
while its lane gives more than 2.9 bytes a cycle.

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
builder and the top's merge, whose column stages and record table hold about 5,100 flops, account for most of it. A generic mapping of the same RTL with ABC gave 28,556 cells for the lane and 18,628 for the top; the flow maps
without ABC, which costs cells and gains timing. Lane i stands in column i mod 3 counted from the west, lanes 0 to 2
in the south row, and the two lanes of a column share one reset retiming stage. The merge pairs the facing lanes of
each column, so ``LANES`` must be even.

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

The top is a 2:1 rectangle. The six lanes stand in two rows of three, the south row in R0 and the north row mirrored
in MX, so that every lane faces a horizontal spine along the middle. A lane's pins are on its edge that faces the
spine, with the clock pin at the centre. The spine holds the top's logic: the scanner at its west end beside the
ingress pins, the register block at its west end near the register port pins on the south edge, a merge column stage
over the output pins of each lane column, and the merge end stage and CRC combine at its east end beside the egress
pins. Lanes route on M2 to M5, so the top routes its long buses on M6 and M7, in the spine and over the lanes' edges
that face it.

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
lane reached 59.9% and so needs the larger core above. The designed clock tree of the frozen RTL took about half the
hold buffers of the tree builder's, and the lane then measured 49.8% on the core above, so the outline was resized
to the measured area: 6,353 um2 of cells, 115 um2 of taps and 5,899 um2 of macros need a core of about 23,800 um2 at
52%.

The 2:1 rule fixes the lane's aspect from the spine height S, the die margin m and the 12 um channels. With lane width
w and height h, the top is 3w + 24 + 2m wide and 2h + S + 2m high, so w = (4h + 2S + 2m - 24)/3. The height is a
multiple of 2.16 um (the row and the M4 pitch) and the width one of 0.432 um (the site and the M5 pitch), and the
macro row along the south edge needs a core 184.7 um wide. The largest such outline whose utilization falls in the
band is 187.056 by 131.76 um (24,646 um2, core 23,963 um2), and the final lane measures 51.69%. The spine is 34.56 um
(see Spine width). The south and north margins are 5.13 um, and the 2:1 rule then gives the top 31.7 um more width
than the lane columns and channels need, which goes to the west and east margins, beside the scanner and the end
stage.

=====================================  ==========================================
Item                                   Size (um)
=====================================  ==========================================
die                                    616.896 by 308.34
lane                                   187.056 by 131.76
channels between lanes                 12.0, and 11.976 beside the east column
west and east margins                  15.84 and 15.912
south and north margins                5.13
spine, between the lane rows           34.56 (y 136.89 to 171.45)
=====================================  ==========================================

Inside a lane seen in R0, the eight next-pointer banks lie along the edge away from the pins as four pairs, one of
each pair mirrored, each pair facing a pin channel, with the chase and scatter logic just inside them and the count
memory at the end of that row. The compressed-block pair stands on one side edge near the bit reader, and the
code-table and move-to-front memories on the other side edge near the decoder, each turned so that its pins face
inward. The move-to-front list sits at the centre, and the RLE1, CRC and packer logic near the output pins.

Top grid
~~~~~~~~

The top grid is shaped so that the spine keeps its M6 and M7 tracks. Rails on M1 and M2 are fed by M5 straps at the
lane's pitch (0.12 um wide, VDD and VSS 0.072 um apart, a pair every 5.4 um) over the spine, the channels and the
margins, stacked down to M2 through M3 and M4 as in the lane. Horizontal M8 pairs (1.9 um straps, 1.0 um apart, about
every 6.9 um) cross the lane rows, and one pair lies on the spine's centre line. Narrower pairs (0.8 um) run along the
south and north margins. On each lane row's pin middle the pairs give way to a band of eleven 0.48 um straps, 0.12 um
apart, alternating the rails with a VDD strap on the middle line. Vertical M9 pairs (1.9 um straps, 1.0 um apart, 32 to
a lane pitch of 199 um, one centred on each channel) carry the bump feed points. Over the lanes every M8 strap is
stacked down to the lanes' M5 pins. The spine is fed only through its own M5 straps and the one M8 pair on its centre
line, so no stack from M9 or M8 reaches its rows anywhere else.

Sign-off's drop analysis draws each lane's current from the middle of each of the lane's M5 supply pins. With M8 pairs
every 20 um and seven M9 pairs over each lane (run ``top_r5``), the stacks nearest that line stood 1.6 to 4.8 um
away, and each pin's 2.6 mA ran along 0.12 um of M5 to them. The drop read 9.02% on VDD and 7.73% on VSS. With M5
made ideal, the same grid read 9.2 mV. With M8, V8 and M9 made ideal, it still read 42.0 mV. The dense pairs and the
band at the pin middles read 1.81% and 1.67% on a copy of that layout. The analysis at each level sees neither the
other level's grid nor the current along the lane pins between stacks, which is about 0.5 mV with a stack every 6.9
um.

The stacks through M6 and M7 are kept within the kit's rules. Cuts of V5 to V7 stand 78 nm apart and of V8 120 nm, for
the deck's spacing of 45 and 57 nm. A stack to a lane keeps to seven cuts across its M8 strap, so that its M6 landing
stays under the 0.64 um maximum width, and a stack in the spine, channels and margins keeps to two, so that it takes
about three M6 tracks. The narrow margin pairs exist because the grid generator otherwise patches the margin rows with
short M8 pieces whose V8 arrays overhang the M9 straps.

Spine width
~~~~~~~~~~~

The spine's width follows from the nets that cross it lengthwise, since its cell area needs less. The merge is
distributed by column, so the busiest cut of the spine is the channel between the first two lane columns. The counts
below are taken from the port widths of the RTL.

===============================================  ==============  ==============  =================
Nets across a cut of the spine                   Column 0 to 1   Column 1 to 2   Column 2 to end
===============================================  ==============  ==============  =================
merge beat stream, with valid and ready          307             307             307
merge record stream, with valid and ready        113             113             113
load words to the lanes east of the cut          115             111             0
lane status to the registers, and clear          65              33              0
acceptance, window, stream CRC and idle flags    80              80              80
scan chains, scan and test enables, core reset   19              19              19
total                                            699             663             519
===============================================  ==============  ==============  =================

The first layout, with the whole merge at the east end, carried about 1,900 nets across the cut west of the merge
(four lanes' beats and records of 420 nets each, and the rest above) and overflowed there on M6.

=============================================  ==========  ============  ===============
Horizontal tracks                              Pitch (um)  In the spine  Left for buses
=============================================  ==========  ============  ===============
M6                                             0.064       371           365
M4, with half kept for the cells' own wiring   0.048       495           200
M6 over a facing lane edge, for each um        0.064       15.6          14.7
=============================================  ==========  ============  ===============

The M8 pair on the spine's centre line takes 6 M6 tracks. On M4 each rail's stack at each M5 strap blocks one track in
5.6, and half of the rest are kept for the cells' own wiring. Over a lane the M8 stacks every 20 um take about 9 M6
tracks a strap, so 94% of the M6 tracks stay free there. At the global router's use of 75% of each layer, the spine's
565 tracks carry 424 of the 699 nets of the busiest cut, and the other 275 spread onto M6 over the facing lane edges at
11 nets a um, about 13 um over each lane row. M6 over the lanes carries nothing else there, so by track count a spine
of 23.76 um holds the merge's buses.

That count leaves out the pins. Every column stage takes two lanes' beats and records (about 840 pins) from the lane
edges into flops within its 50 um, and the end stage and combine take the whole stream. Routed at 23.76 um, the spine
overflowed globally only at those stages (single edges on M4 and M6 at x = 158 um and between the combine and the
end stage), and clearing them took the global router 41 rounds and 23% more wire, whose detours cost the combine's
CRC paths up to 640 ps (``top_r3`` in the run records). The spine is therefore 34.56 um, which gives the stages 50%
more rows and M2 to M4 tracks where their pins land, and keeps the 2:1 outline by widening the west and east
margins.

By area alone the spine could be narrower. The first layout's cells, by unit at placement, scaled for the column
merge, are in the table of unit regions. The merge stage estimates count 416 flops for each beat and record held (305 + 111 bits), at the
first merge's 0.364 um2 a flop and 0.44 um2 of logic for each um2 of flops, so one held beat and record takes about
218 um2. A column stage holds its two lanes' beat and record and one from the west (the westmost none), and the end
stage holds its input and egress registers and the 16-entry record table, about 1,370 flops. The whole top then needs
about 6,100 um2 at the end of the flow (the first layout's 5,324 um2, hold buffers included, plus the merge's growth),
31% of the spine's 20,000 um2 of rows, before the channels and margins.

Unit regions
~~~~~~~~~~~~

Each unit is placed in an inclusive region of the spine's rows (y 137.89 to 170.45, a row halo of 1 um from each lane
row), whose length gave about 60% density at its placed area in the 23.76 um spine and 25 to 42% in the present one. An inclusive region keeps its own cells in and lets
other cells in, so repair and clock buffers, which join no region, still find room in the spine. Placement scripts
find the units by instance name and the lane pins from the lane's abstract.

=====================  ===============================  ===========  ===============  ========
Unit                   Instances                        Area (um2)   Region x (um)    Density
=====================  ===============================  ===========  ===============  ========
registers              ``u_regs``, ``u_bridge``,        174          1.1 to 15.1      38%
                       ``u_csr_reset``
scanner                ``u_scanner``                    1,163        15.1 to 101.1    42%
dispatcher             ``u_dispatch``                   128          101.1 to 113.1   33%
column stage 0         ``g_column[0].u_column``         426          122.8 to 172.8   26%
column stage 1         ``g_column[1].u_column``         485          321.9 to 371.9   30%
CRC combine            ``u_combine``                    449          388.0 to 444.0   25%
column stage 2         ``g_column[2].u_column``         466          444.0 to 494.0   29%
end stage              ``u_merge_end``                  1,566        494.0 to 615.8   39%
=====================  ===============================  ===========  ===============  ========

Areas are those of run ``top_r5`` after global placement. A lane's ``out_`` and ``done_`` pins lie between 98 and 170
um from its west edge (``load_`` pins between 20 and 82 um), so each column stage is centred on the middle of those
pins, 131.96 um into the lanes of the west and middle columns and 131.96 um from the east edge of the mirrored east
column. The combine stands west of column stage 2 and the end stage takes the spine from there to the east edge. The
dispatcher stands at the east end of the scanner, west of the load pins of the middle and east columns. The reset
synchronizers are fixed beside the ports that they gate.

Clock tree and power
--------------------

The clock enters at the top's southwest corner. A buffered trunk on M6 and M7 runs up the west margin into the spine
and along it, with one tap for each lane column driving the two facing lane clock pins. The tree takes each lane clock
pin as a sink with the lane's own insertion delay, so that top and lane flops are balanced.

============================================  ==========
Insertion from ``core_clk``, at SS, late      Budget
============================================  ==========
top trunk to every lane clock pin             316 ps
lane tree, pin to any flop or memory          269 ps
kept in hand                                  10 ps
total, against a limit of 595 ps              595 ps
============================================  ==========

The lane's tree was first given 295 ps and the trunk 290 ps. The lane as built (run ``lane_r7p``) reaches its latest
flop 269.1 ps after its clock pin at SS, and that figure now stands in the budget, so the trunk may take up to 316 ps.
The lane keeps its own limit of 295 ps.

The six lane clock pins must lie within 25 ps of each other at SS and at FF, and the spread inside a lane within
65 ps, which leaves 10 ps of the 100 ps skew limit in hand.

This holds only with LVT clock buffers, so LVT is the first threshold that the flow names. Skew across all lanes must
stay within 100 ps. Both figures are measured flat.

The lane's tree is built by a script of its own on the placed lane, with five cells from the clock pin to every flop
and memory clock pin, not counting the delay stages described below. An x24 root beside the pin drives the centre
buffers, and below them come trunk, branch and leaf buffers, all LVT. Sinks are grouped by halving their pin
capacitance across the longer side of their region, with at most about 36 flop pins' worth within 26 um on a leaf, so
a memory clock pin (25 fF) takes a leaf nearly alone. The memories and the spare flops are leaves of the tree like the
other flops. A group of spare flops without other flops takes the nearest flop of another leaf and keeps a leaf buffer
of its own, which then stays close to its spares. A clock gate of up to 40 flops takes the place of a leaf buffer and
is placed at the centre of its flops. A larger gate takes the place of a branch or trunk buffer and drives leaf
buffers of its own.

Each buffer and gate is computed at the centroid of its loads and then placed centred on the nearest pair of VDD and
VSS straps on M5 whose position keeps it inside the rows, clear of the memories' 2 um row halos. The clock cells draw
the largest currents in the lane, and the M1 and M2 rails are thin, so a buffer standing between two straps, or at
the end of a row segment in a channel between memories that only one strap reaches, gave the lane's worst static
drop. The shift is at most half the 5.4 um strap pitch in the open rows, and up to 4 um in the channels.

The centres and trunks do not lie at equal wire lengths from their drivers, so a centre or trunk near its driver
reaches its sinks early. Each one whose latest sink is more than 5 ps ahead of the tree's latest gets up to three x4f
delay stages in front of it (about 27 ps each at SS), as long as its latest sink stays at or below the tree's latest.
Once built, every level from the centres down is sized among masters of equal input capacitance (x12f to x24
buffers, or gates of one input load) to bring its latest sink closest to the tree's latest, with the clock slew held
under 60 ps at SS. The tree builder is given only the port net, which drives the root alone, so it adds nothing. Clock
wires are estimated as M5 (19 ohm and 0.17 fF per um) and routed on M4 and M5.

=========================  =======  =============================
Stage                      Cells    Output arrival at SS (ps)
=========================  =======  =============================
root, beside the pin       1        42
centre                     3        96 to 123
trunk                      8        156 to 174
delay stage                8        89 to 164
branch, or large gate      60       202 to 220
leaf, or small gate        134      222 to 266
flop and memory clock pin  7,729    235 to 267 (FF: 145 to 177)
=========================  =======  =============================

Arrivals are late, with the 5% derate, on the placed lane with estimated wires. The lane's limits are 295 ps of
insertion and 65 ps of spread between its earliest and latest sink, at SS and at FF.

The top's clock trunk is a fixed structure that the flow builds by script before the tree builder runs, so that every
lane clock pin sees the same buffers and the same length of wire. A buffer stands at the ``core_clk`` pin in the
southwest corner. The trunk rises on M7 in the west margin to the spine and runs east along it on M6 to the middle
column, where it splits. From the split every column tap lies one column pitch of wire away: the west branch turns at
the channel between the first two columns, and the east branch at a point halfway to the east column, where the middle
column's branch folds back. All six lane pins are therefore reached through the same buffers and the same length of
wire, and the nearer columns are matched by wire, not by extra buffers, so that the match holds at FF as well as at SS.

The trunk's buffers are SLVT x16f, since at single width the LVT trunk reached the lane pins about 330 ps after
``core_clk`` at SS. The trunk's nets are routed on M6 and M7 only, under a rule of 0.16 um width and 0.072 um spacing.
The router holds its clock layer range only for clock nets that drive no register clock pin, and a lane clock pin
counts as one, so each lane clock pin has a buffer of its own just inside the spine, with a stub of 1 to 2 um to the
pin, and the clock layer range starts at M6. The 0.16 um width is the narrowest above the minimum that the width table
and the deck's width rule both allow. Sign-off's extraction gives that wire the resistance and capacitance of a
minimum-width one (12.2 ohm and about 0.08 fF per um on M7), so the width buys nothing there, and only the layer and
the spacing count. The detailed router spaces other nets from the wide wires as from minimum-width ones, where the
LEF's spacing table asks 0.072 um beside any wire wider than 0.032 um (76 markers in sign-off's routing check on run
``top_r16``), so the top's final ECO stage draws the trunk's M6 and M7 wires at the default width on the same centre
lines once the layout is routed, and extracts it again. Repeaters are spaced from the wire's resistance and capacitance: the delay of a repeated line is
least where the wire delay of one stage, 0.38 rcL\ :sup:`2`, equals the buffer's own delay with its input load. With
the rule's lower coupling a stage of 150 to 250 um costs about 0.25 ps per um against 0.33 at the minimum spacing, so
the spacing of 165 um stands. Five times the minimum width, tried on run ``top_r10`` without a layer range, was drawn
by the router in short steps on M2 and M3 with 2.5 times the resistance. The trunk's nets routed alone on the placed
top of run ``top_r13`` used 1,020 um of M6, 283 um of M7 and 41 um below M6 (pin via stacks and 16.9 um of M3 on the
fold net), and reached the lane pins 241.5 to 249.0 ps after ``core_clk`` at SS without signal neighbours, and 284.3 to
292.8 ps with their capacitance taken 1.5 times as a bound.

The top's registers hang on their own roots at each column tap, one for the flops and one for the clock gates, each
an LVT x12f buffer like the tree builder's own (a BUFx4 shared gate root took 134 ps on its routed net on run
``top_r10_repair``). The roots of a column hang on a feed buffer of their own beside the column tap, so that the
branch to the lane pins carries one extra load: hung on the branch itself, the roots and their wires put the east
column's lane pins 52 ps after the middle column's at global routing (run ``top_r12``), against 13 ps with the feed
(run ``top_r13``). The
tree builder builds only the trees below those roots and below each gate (``clock_tree_synthesis -clk_nets``). A gate
of 200 registers or more (the column stages' and end stage's beat registers and the scanner's advance gate) gets a
root of its own beside it, fed straight from the column's branch. Behind the shared gate root such a gate sat below
the builder's three levels to the gates and above three levels of its own, and the end stage's 310-register groups
arrived 40 to 50 ps after the register target when the tree was built, where balancing can only add delay. After
routing they were the latest sinks of the die, at 647 ps flat at SS against the 595 ps limit (run ``top_r8``). It
does not balance gated against free branches, so after the tree is built each group of registers (a column's flops,
or the flops behind one gate) is brought to the lanes' mean register arrival, the lane pin arrival plus the midpoint
of the lane's shortest and longest clock paths from its slow view, by BUFx2 delay buffers in front of the group's root.
The groups are balanced again by the repair stage on the routed top, on the layout's own extraction, since placement
estimates left them 122 ps apart after routing where they stood within 13 ps when the tree was built (run
``top_r10``). The stage keeps the routed wires of every clock net whose pins it did not change, since routing every
clock net again on ``top_r10`` moved the groups it had just balanced, and setup then missed by 47.7 ps where the
repair had met it. Before balancing, it moves any register farther than 40 um from its leaf driver to the nearest
leaf of the same root: the tree builder put some row-end lockup latches on leaves whose driver stood up to 98 um
away, with 82.8 ps of clock slew at TT against 60 ps. Already when the tree is built, a lockup latch farther than
20 um from its clock driver gets a leaf ``BUFx4`` of its own, shared by the latches of its cluster (at most 40 um of
half perimeter): on run ``top_r15`` 17 latches on far leaves of the tree had up to 82.4 ps of clock slew at TT, and
on run ``top_r16`` 27 of the 49 latches took ten such leaves. A lockup latch may also take a lane tap of the trunk, since the
latches beside a lane's scan input can lie 70 um from any register leaf. Clocked at the lane pin's arrival, about
220 ps before the registers, such a latch is transparent while the clock is low, holds its data over the high phase
and passes it on before the next rising edge, which the shift mode's timing checks. The stage runs three times, since
its own routing moves setup and slew from what its repair saw (by up to 15 ps and 30 ps on run ``top_r12``, and by
34 ps on one routed select net in the second round on ``top_r13``), and it keeps 20 ps of setup margin and 10% of
slew in hand. The trunk's cells and nets are marked ``dont_touch``, and the tree builder runs without
``-repair_clock_nets``, which would otherwise buffer the trunk's long nets again. The spare flops leave the clock net before the tree is built and
join the register leaf nearest to them afterwards.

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
dispatcher to lane across the     about 550 um of wire                      flop at both ends, repeaters on M6
die                                                                         and M7, registered ready
lane to its column stage, and     up to about 200 um of wire                flop at both ends, registered ready
column to column
================================  ========================================  =====================================

Lane port budgets
-----------------

Every lane input is a flip-flop's wire from the dispatcher at the spine's west end, up to about 550 um long, and every
lane output goes to a flip-flop of its column stage over at most about 200 um. The budgets are set for the longer
input path and hold for the outputs too. The lane budgets divide this one-cycle path between the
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
(about 405 ps), and 491 ps in the lane for the input buffer and the setup (about 100 ps). The tighter side is the
top's share of an input path. In the placed ``top_r5`` the farthest load words (to lanes 2 and 5, about 505 um from
the dispatcher and 619 um as buffered) arrive about 702 ps after the mean register arrival, 50 ps over the top's
share, and meet setup only because the lane's own path from those pins takes far less than its 491 ps (+232 ps flat). The scan ports share
these budgets, since the chains pass from lane to lane over the same kind of wire. In the shift mode every lane port
is at 20% of the 10 ns period, 2 ns, as at the top.

Test and the metal-only revision
--------------------------------

Full scan covers both levels. The lane has 8 chains and the top 16, each top chain passing through three lane chains.
The register-domain flops lead chain 15 and join its core part through a lockup latch. Wherever a chain passes from
one branch of the clock tree to another (lane to lane, and lane to the top's own flops) it also passes a lockup
latch. Otherwise a chain stays in one clock domain, and no chain ends on a synchronizer's first stage. Clock gates are the kit's ICG cells behind a wrapper,
with their test enable on ``scan_en``.

The flow swaps every flop without an asynchronous reset for the scan flop of the same drive and threshold after the
floorplan, and stitches the chains once cells have a location. The kit's scan flop has only an inverted output, so each
flop inverts the shifted data. In the lane the flops are cut into eight vertical strips of equal count, and each chain
runs down the west half of its strip and back up the east half, so that both ends lie near the pins. At the top the RTL
joins chain k of the top to chain k mod 8 of each lane in row k / 8, from west to east, through a lockup latch
(``bzd_scan_lockup``, open while its clock is low, mapped to ``DLLx1``) between lanes and after the last lane, and the
flow stitches the top's own core flops behind that last latch. They are taken one clock branch at a time (the flops
of one clock gate, or the ungated flops of a 40 um bin), branches from east to west by their mean x and each in a
serpentine of 3 um columns, and that order is cut into 16 chains of equal length. A chain therefore crosses from one
branch to another only a few times, since the tree gives the end stage's gated branches arrivals up to 50 ps later
than the ungated flops, and every such crossing needs hold buffers in shift (chains in strips along the whole spine
took 4,806). Chain 15 starts
with the register-domain flops, nearest first from its ``scan_in`` pin, and the RTL's latch on ``csr_clk`` hands their
data to the first lane half a cycle late. Its input is gated by ``scan_en``, so that the latch holds 0 in functional
mode in the synthesized netlist and in the layout alike. Since each latch closes on the rising edge, the receiving flop
on a later branch samples the bit of the previous cycle, and the hold margin there is about half the shift period
instead of the skew between the branches. The flops of the reset synchronizers have an asynchronous reset and no scan twin, so
they stay out of the chains, and ``test_mode`` takes each reset around its synchronizer.

Spare cells take 3 to 4% of cell area in the lane and in the top, in groups placed so that every row point lies within
30 um of a group. Each group holds flops on the nearest register clock leaf and in a scan chain, and a mix of
inverters, NAND, NOR, AOI, OAI and XOR cells with tied inputs. At the top, only the groups in the spine hold flops:
the margins and channels have no register leaf within a lane's height, and a spare flop there stretched its leaf to
about 690 ps of insertion at SS in the first tree with the trunk. A spine group holds flops only if a ``core_clk``
register stands within 24 um of its centre when the spares are placed. The spine between about x = 200 and 280 um holds
no register at all, and the spare flops there hung 80 to 90 um from their leaf buffers with 123 ps of clock slew at TT
against 60 ps (run ``top_r8``). Both A1 changes at the top lie in the spine.

The share is counted against the standard cells of the level, without taps, fill, decap and macros. The groups are
placed after global placement by a greedy cover of the rows' free area with a reach of 24 um, which leaves 6 um of the
30 um for legalization and the group's own size. A lane set holds two scan flops, two each of ``INVx4``, ``BUFx4``,
``NAND2x2`` and ``NOR2x2``, one each of ``AOI22x1``, ``OAI22x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x2`` and
``NAND3x1``, and a tie cell, all LVT. The top's narrow margins need many small groups, so its set holds one of each
kind. The end stage, where A1 of the top is wired, is covered first by groups of half the reach (12 um) over the
middle 90% of its cells, each holding two sets of a scan flop, two ``INVx4``, two ``NAND2x2``, a ``NOR2x2``, an
``AOI22x1`` and an ``OAI22x1``, out of the same share. On the top of run ``top_r13`` this put 32 to 36 ``INVx4`` and
``NAND2x2`` within 30 um of the egress word's select roots, against 7 to 9 with the even cover. The sets are shared out evenly over the groups until the share reaches 3.6% at placement in the lane and 4.5%
at the top, which the tree and timing repair dilute to between 3 and 4%. In the lane the spare flops are sinks of the
tree like any other flop. At the top they leave the clock net before the tree is built and join the leaf of the
nearest ungated ``core_clk`` register afterwards. A spare flop behind a clock gate, with its data input tied, keeps an
undecided state while the gate is closed, which the equivalence check cannot match (17 such flops on run
``top_r10_repair``), so only groups within 24 um of an ungated register hold flops. The stitch puts them in a chain like any other flop. Their data input is
tied low.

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

Revision A1
-----------

Revision A1 is the next stepping, and A0 ships without it. It is made from the A0 databases of both levels by a
metal-only change: the A0 spare cells are wired in on V1 and the layers above it, no instance is added, moved, resized
or removed, and the clock tree, the pins and the outline stay as they are. Neither change adds a port at either level.
The A0 RTL, scripts and databases are not touched, so the A0 build still gives the A0 layout exactly. The interface
document gives the behaviour that A1 changes at the ports and registers.

Egress
~~~~~~

In A1 the end stage notes in a block's table entry when the block's last data beat reaches the head of its input, and
it no longer sends a last data beat on the data path. Once the entry also holds the record, the entry is due as a
status beat would be. When its turn comes, the turn register holds the entry, and the head beat goes to the egress
register as the block's final beat, with
``m_axis_tlast`` set and the CRC mismatch and next-header error of the record in ``m_axis_tuser``, and the same grant
writes the block's CRC into the combine table. A block with a format error has no data beat and keeps its status beat.
The word's select in A1 is A0's status select with the turn register's format error added, two flip-flops and a gate
ahead of A0's select trees.

While the last beat is held, the beats behind it wait in the end stage's input register pair and in the column streams.
The hold still ends, because the record travels on its own stream and is taken on arrival, and the lane raises the
record when its CRC compare completes, whether or not its last beat has been taken (findings R13 and R3 of the design
review). The end stage registers
every accepted final beat, data or status, as the block's final beat, which frees the table entry, lets the
dispatcher start block s + 16 and counts the block in ``BLOCKS`` and, with its flag, in ``ERRORS``.

Origin pointer status
~~~~~~~~~~~~~~~~~~~~~

Each lane sets ``stat_[3]`` when it raises the completion record of a block with format error code 8, in the same
cycle as the format error bit, the code and the count, and clears it with them on ``ctl_clear`` or ``rst_n``. The bit
is one flop, taken from a spare flop on the lane's own clock tree and scan chain. The spare scan flop has only an
inverted output, so a spare inverter beside it drives the port, and the lane output comes from that flop through one
inverter. The top's register for each lane already takes bit 3 in A0. A0 holds the lane pin
``stat_[3]`` at 0 by case analysis in the top's constraints and allows the constant output in the lane's sign-off
configuration. A1 has neither.

Sources and make targets
~~~~~~~~~~~~~~~~~~~~~~~~

The changes to the RTL, the benches and the constraints stand as patches against A0 in ``eco/``. ``eco/eco.mk`` copies
``rtl/``, ``tb/`` and ``constraints/`` to ``build/a1/``, applies the patches there, and writes the design descriptions
of both levels with their paths moved into the copy.

================================  =================================================================================
File                              Content
================================  =================================================================================
``eco/a1_rtl.patch``              the end stage's hold and final beat, and the lane's status bit
``eco/a1_tb.patch``               both benches for A1
``eco/a1_constraints.patch``      the top's constraints without the case analysis on ``stat_[3]``
``eco/eco.mk``                    ``a1-sources``, ``a1-bench``, ``a1-xor`` and ``a1-xor-negative``, and the ECO
                                  stage of each level, ``a1-lane`` and ``a1-top``
``eco/spare_patch.py``            the spare mapping: A0 nets to change, found by simulating both netlists, and the
                                  new logic mapped onto spare gates
``eco/eco_plan.tcl``              the plan's commands on the A0 database
``eco/eco_route.tcl``             the plan applied to a copy of the A0 database, and its routing
``eco/base_dump.tcl``             the A0 netlist, cell places and free spares that the mapping reads
``eco/a1_design.py``              the A1 design descriptions, written into the copy from those of A0
``eco/cases/``                    the A1 cases, written by ``model/gen_cases_a1.py``
``model/bzd/a1.py``               the A1 egress, derived from the reference model's A0 egress
``signoff/bzd_lane_a1.toml``      the lane's A1 sign-off configuration, named ``bzd_lane_a1``
``signoff/bzd_top_a1.toml``       the top's A1 sign-off configuration, named ``bzd_top_a1``
``scripts/gds_xor.py``            the layer XOR of A1 against A0 below V1
================================  =================================================================================

The A1 cases are kept in ``eco/cases`` and not with the A0 cases in ``tests/cases``, because the A0 generator rewrites
that folder as a whole.

Verification
~~~~~~~~~~~~

The A1 benches are the A0 benches with the A1 expectations, and they keep the A0 runs. The lane bench expects bit 3 from
the records it takes, and its ``errors`` run goes on with the case ``lane_origin``: pointers of 0 and one below the
block length, out-of-range pointers behind a randomised block and an over-long block, then a pointer equal to the
block length, two good blocks, pointers one beyond it, at 2,047, at 4,099 and at 2^24 - 1, another format error, a CRC
mismatch and a good block. The bench checks the whole status at every record. It then clears the bit, sweeps a
``ctl_clear`` from two cycles before to two cycles after the issue of a code 8 record (one of them in the cycle of the
issue), and resets the lane with the bit set while the next block's beats are being taken, after which the case runs
again from the start.

The top bench takes the A0 cases with each expected block status beat of a block with data folded into its last data
beat, as the interface document gives it, and reads the A1 cases as they are written from ``model/bzd/a1.py``. Its
``overtake`` run holds the egress in the case ``top_overtake`` until a later block's beats have passed the record of an
earlier block with a CRC mismatch in the column merge, which now flags the earlier block's last data beat. Its
``errors`` run goes on with the case ``top_origin``, taken as ``top_lanes`` is: six packets of eight blocks, each
after a clear, so that every lane copy of any build takes a block of each. They hold good blocks, pointers equal to
the block length, good blocks, pointers one beyond it, streams of one block with a pointer of 4,099, and a pointer of
2,047 followed by good blocks and a CRC mismatch. The bench reads every lane's register after each packet.
In every run of the top bench some last data beats reach the end stage a cycle or two before their record, so the
hold is exercised with and without egress backpressure. The workload run gives 2,598 output bytes per thousand cycles
in A1 against 2,597 in A0, so the hold costs no measurable throughput.

Sign-off
~~~~~~~~

``bzd_lane_a1`` and ``bzd_top_a1`` include the same limits as A0 and read the design and bench files from the copy.
Their ``[frozen]`` table starts from the A0 final database of the level and keeps its ports, pins, outline, placement,
base layers and clock tree, and only V1 and the routing layers above it may change, up to M5 in the lane and M7 in the
top. Their goals hold ``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0. The ``rtl`` and
``equiv`` checks prove the A1 layout equivalent to the patched RTL and to its synthesis.

``scripts/gds_xor.py`` compares every layer of the two GDS files that the platform's layer map does not name as V1 to
V9 or M2 to M9 (with their label and pin datatypes), layers without a name included. It fails on any XOR shape, on a
different shape count and on any text that differs, and prints the counts by layer. With ``--negative`` it moves one
logic cell of the A0 GDS by one site in a copy and must see the XOR fail on it. On the first lane layout it found 20
layers below V1, all equal against themselves, and 16 of the 20 different with one ``INVx1`` moved by 0.054 um, in about
40 s on three threads.
