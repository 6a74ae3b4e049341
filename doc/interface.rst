Bokhtar-BZD interface
=====================

Bokhtar-BZD takes bzip2 streams on a 64-bit AXI4-Stream ingress and returns the decompressed bytes on a 256-bit
AXI4-Stream egress, block by block, each beat tagged with the sequence number of its block. A request/acknowledge
register port enables the block and reads its counters and status. This document gives what is seen at the ports of
``bzd_top`` and of the lane partition ``bzd_lane``. Sizes, timing and the floorplan are in the specification.

Top ports
---------

=========================  =====  ========  ============================================================
Port                       Dir    Clock     Description
=========================  =====  ========  ============================================================
``core_clk``               in               core clock, 850 MHz
``core_rst_n``             in               core reset, active low, asserted asynchronously
``csr_clk``                in               register port clock, 200 MHz, asynchronous to ``core_clk``
``csr_rst_n``              in               register port reset, active low, asserted asynchronously
``s_axis_tdata[63:0]``     in     core_clk  ingress bytes, byte 0 in bits 7:0 is first in the stream
``s_axis_tkeep[7:0]``      in     core_clk  ingress byte enables
``s_axis_tvalid``          in     core_clk  ingress beat valid
``s_axis_tlast``           in     core_clk  last beat of a packet
``s_axis_tready``          out    core_clk  ingress beat accepted
``m_axis_tdata[255:0]``    out    core_clk  egress bytes or status fields, byte 0 in bits 7:0
``m_axis_tkeep[31:0]``     out    core_clk  egress byte enables
``m_axis_tvalid``          out    core_clk  egress beat valid
``m_axis_tlast``           out    core_clk  final beat of a block or a stream beat
``m_axis_tuser[23:0]``     out    core_clk  sequence number, beat kind and flags
``m_axis_tready``          in     core_clk  egress beat accepted
``csr_req``                in     csr_clk   register request, four-phase
``csr_write``              in     csr_clk   1 for a write, 0 for a read
``csr_addr[7:0]``          in     csr_clk   byte address of a 32-bit register
``csr_wdata[31:0]``        in     csr_clk   write data
``csr_ack``                out    csr_clk   register acknowledge, four-phase
``csr_rdata[31:0]``        out    csr_clk   read data, valid while ``csr_ack`` is high
``scan_en``                in     both      scan shift enable, 0 in functional mode
``test_mode``              in     both      test mode, 0 in functional mode
``scan_in[15:0]``          in     both      scan chain inputs
``scan_out[15:0]``         out    both      scan chain outputs
=========================  =====  ========  ============================================================

A beat transfers at a rising edge of ``core_clk`` where both valid and ready are high, as AXI4-Stream defines. In
functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_in`` is ignored.

Ingress
-------

A packet is the sequence of beats up to and including the one with ``s_axis_tlast``. It holds one or more bzip2 streams
back to back. Every beat of a packet but the last has all eight bytes kept. The last beat keeps bytes 0 to n-1, with n
from 1 to 8. Other ``s_axis_tkeep`` patterns are not supported.

Each stream is a stream header (``BZh`` and a level digit ``1`` to ``9``), its blocks, and the end-of-stream mark: the
48-bit magic ``0x177245385090``, the 32-bit stream CRC and zero bits up to the next byte boundary. Each block starts
with the 48-bit block magic ``0x314159265359``, at any bit offset. Bits are taken from each byte most significant bit
first. The level digit is checked for range and otherwise ignored.

A block may take at most 4,096 bytes (32,768 bits) from the bit after its magic to the next magic, and may decode to at
most 2,048 bytes before the final run-length stage. These are the archive format's caps.

``s_axis_tready`` is low while ``core_rst_n`` is asserted, while ``CTRL.enable`` is 0, and while the block cannot take
the beat (no lane free, or the reorder window full). It never depends combinationally on ``s_axis_tvalid``.

Boundary rules
~~~~~~~~~~~~~~

The block scanner looks for both magics at every bit offset. A match is taken as a boundary as follows.

- The first magic after a stream header is always taken. If the 48 bits after the header are neither magic, the stream
  ends with a header error.
- A later block magic is taken when the randomised bit after it is 0 and its 24-bit origin pointer is below 2,048. A
  block magic that fails this test is not a boundary. It is recorded as a mark in the block being loaded (up to four
  marks per block, later ones are ignored), with the test that failed. A block magic whose header bits lie beyond
  the end of the packet is neither a boundary nor a mark.
- An end-of-stream magic is taken when the bits after its stream CRC are zero up to the byte boundary and are followed
  either by the end of the packet or by a stream header. Otherwise it is ignored.

When a lane finds the end-of-block symbol exactly at a mark, the block ends there and is delivered. The header at the
mark is reported on that block's final beat as a next-header error, with the failed test, and the stream is reported
bad. The bits from the mark to the next boundary are discarded, and they take no sequence number. This holds for a
load that was cut at 4,096 bytes too, so a good block followed by a long block with an illegal header is still
delivered.

Data that the scanner has not matched, such as a packet without a stream header, is discarded up to the end of the
packet, and the stream beat reports a header error. A packet that ends before an end-of-stream mark closes the block
being loaded and reports no end of stream.

Sequence numbers
~~~~~~~~~~~~~~~~

Each block taken as a boundary gets the next sequence number, starting at 0 after ``core_rst_n`` and counting modulo
2^16 across streams and packets.

Egress
------

Each beat carries ``m_axis_tuser`` as below.

===========  ==================================================================================
Bits         Meaning
===========  ==================================================================================
15:0         data and block status beats: the block's sequence number.
             stream beat: the sequence number that the next block will get
17:16        beat kind: 0 data, 1 block status, 2 stream status
18           block status: CRC mismatch. stream: an end-of-stream mark was taken and its stored CRC
             differs from the combined one
19           block status: format error. stream: any stream error
20           block status: next-header error
23:21        0
===========  ==================================================================================

Data beats hold decompressed bytes from byte 0 up, with ``m_axis_tkeep`` set for each. Every data beat of a block
is full (32 bytes) except its last, which holds 1 to 32 bytes. A block with a format error has no data beats. Any
block without one has at least one data beat. ``m_axis_tlast`` is 0 on data beats.

A block's final beat is its block status beat, which follows its last data beat and has ``m_axis_tlast`` set, all of
``m_axis_tkeep`` set, and these fields, with all other bits 0:

===========  ==================================================================================
tdata bits   Block status field
===========  ==================================================================================
31:0         CRC-32 computed over the block's output (0 for a format error)
63:32        CRC-32 stored in the block header (0 for an oversize block)
67:64        format error code, 0 for none
69:68        next-header error: bit 68 randomised bit set, bit 69 origin pointer of 2,048 or more
95:72        number of output bytes of the block
===========  ==================================================================================

A block with a format error has no CRC check, and its CRC mismatch flag is 0.

A stream ends with a stream beat, which has ``m_axis_tlast`` and all of ``m_axis_tkeep`` set, ``m_axis_tdata[255:84]``
and ``m_axis_tuser[20]`` at 0, and these fields:

===========  ==================================================================================
tdata bits   Stream field
===========  ==================================================================================
31:0         stream CRC combined from the computed block CRCs
63:32        stream CRC stored after the end-of-stream magic (0 if none was taken)
79:64        number of blocks in the stream, modulo 2^16. They are the blocks just before
             tuser[15:0]
83:80        stream error code: 0 none, 1 header error, 2 no end of stream, 3 a block failed
             (format error, CRC mismatch or next-header error), 4 stream CRC mismatch
===========  ==================================================================================

A stored CRC (block or stream bits 63:32) cut by the end of the block's load or of the packet is taken with its
missing low bits as 0. Where several stream errors apply, the lowest nonzero code is given. The stream CRC is combined
over the blocks in sequence order as ``crc = (crc << 1 | crc >> 31) ^ block_crc``, starting at 0.

Order. The beats of one block are in order. Beats of different blocks interleave in any order. A block's final beat
follows all its data beats, and a stream beat follows the final beats of all blocks of its stream. No other order is
guaranteed. The consumer reorders by sequence number.

Reorder window. Block s is not dispatched to a lane until the final beat of block s - 16 has been accepted. At most 16
blocks are therefore between their first data beat and their final beat, so a consumer needs a reorder depth of 16
blocks.

Backpressure. Once ``m_axis_tvalid`` is high, the beat and ``m_axis_tvalid`` hold until ``m_axis_tready`` is high.
While the egress is held, lanes stop when their output is full, and the ingress stops when no lane can take a block.

Register port
-------------

A transfer is a four-phase handshake on ``csr_clk``. The master drives ``csr_write``, ``csr_addr`` and ``csr_wdata``
and raises ``csr_req``, and keeps all four unchanged until ``csr_ack`` rises. The block performs the access in the core
domain and then raises ``csr_ack``, with ``csr_rdata`` valid for a read. The master then drops ``csr_req``, and the
block drops ``csr_ack``. A new request may start once ``csr_ack`` is low. The master holds ``csr_req`` low while
``csr_rst_n`` is asserted. With both clocks at speed, ``csr_ack`` rises within 12 ``csr_clk`` cycles of ``csr_req`` and
falls within 12 cycles of its fall. ``csr_rdata`` holds the last read value and is 0 after ``csr_rst_n``.

``csr_addr[1:0]`` is ignored. Unmapped addresses read as 0 and ignore writes. Reserved bits read as 0.

=======  ===========  ====  ======  ==========================================================
Offset   Register     Type  Reset   Fields
=======  ===========  ====  ======  ==========================================================
0x00     ``ID``       RO    see     [31:8] 0x425A44, [7:0] the lane count
0x04     ``CTRL``     RW    0       [0] ``enable``: ingress is taken while 1.
                                    [1] ``clear``: writing 1 clears the counters and the lane
                                    status; reads as 0
0x08     ``STATUS``   RO    0       [0] ``idle``: no packet under way, no stream open, every
                                    lane empty and no egress beat pending. [1] ``window``:
                                    ingress held by the reorder window. [15:8] ``busy``: lane i
                                    holds a block
0x0C     ``STREAMS``  RO    0       accepted stream beats: [15:0] those with stream error
                                    code 0, [31:16] those with any other code
0x10     ``BLOCKS``   RO    0       blocks whose final beat was accepted
0x14     ``ERRORS``   RO    0       [15:0] blocks with a format error, [31:16] blocks with a CRC
                                    mismatch
0x20+4i  ``LANE``\ i  RO    0       lane i's status (``stat_`` below), for i below the lane count
=======  ===========  ====  ======  ==========================================================

Counters saturate at their maximum. A counted event in the same core cycle as a ``clear`` write is counted after the
clear, and a status bit set in that cycle stays set. A write to ``CTRL`` and a read of any register do not otherwise
meet with the hardware. ``enable`` going to 0 stops the ingress at the next beat and lets blocks already taken finish.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain. Its minimum length, with both
clocks running, is the larger of the counts below, which cover its own synchronizer, the lane reset stages and the
synchronizer that takes it into the other domain.

==============  ====================  ====================
Reset           core_clk cycles       csr_clk cycles
==============  ====================  ====================
``core_rst_n``  16                    4
``csr_rst_n``   4                     4
==============  ====================  ====================

``core_rst_n`` alone. ``s_axis_tready`` and ``m_axis_tvalid`` fall at once, and every stream, block, lane, counter,
register and sequence number is cleared at the next ``core_clk`` edge. Beats already accepted are lost and the
consumer must discard the incomplete blocks. The register side sees the core reset through a synchronizer on
``csr_clk``, two ``csr_clk`` cycles later, and then holds ``csr_ack`` low and starts no access. Within those two
cycles ``csr_ack`` can still rise for an access that the core performed before the reset. A request raised or held
across the core reset is performed once, after the reset ends. A request whose ``csr_ack`` has already risen is not
performed again.

``csr_rst_n`` alone. ``csr_ack`` falls and ``csr_rdata`` clears at the next ``csr_clk`` edge. The core sees the reset
through a synchronizer on ``core_clk`` and then clears its half of the handshake. An access that the core has already
performed is not undone, so a write already seen by the core takes effect. Traffic on the streams is not affected.

Both together. Each domain behaves as for its own reset, and no access is performed.

After either reset ends, an access or ingress beat may start in the first cycle.

Lane ports
----------

``bzd_lane`` decodes one block at a time and holds at most two: one being loaded or in its first phase, one in its
later phases. All ports are on ``clk`` (the core clock). Every output is driven by a flip-flop and every input goes to
a flip-flop.

===========================  =====  ====================================================================
Port                         Dir    Description
===========================  =====  ====================================================================
``clk``                      in     core clock
``rst_n``                    in     synchronous reset, active low, from the top's retiming stage
``load_ready``               out    the lane can take a new block
``load_valid``               in     a load word is present this cycle
``load_data[63:0]``          in     block bits, first bit of the block in bit 0
``load_last``                in     last word of the block
``load_bits[6:0]``           in     with ``load_last``: valid bits in this word, 1 to 64, or 0 for an empty block
``load_oversize``            in     with ``load_last``: the block was cut at 4,096 bytes
``load_seq[15:0]``           in     the block's sequence number, with every word
``load_mark``                in     a mark is recorded with this word
``load_mark_offset[14:0]``   in     with ``load_mark``: bit offset of the rejected magic in the block
``load_mark_rand``           in     with ``load_mark``: its randomised bit was 1
``load_mark_ptr``            in     with ``load_mark``: its origin pointer was 2,048 or more
``out_valid``                out    an output beat is present
``out_ready``                in     the top takes the output beat at this edge if ``out_valid`` is high
``out_data[255:0]``          out    output bytes, byte 0 in bits 7:0
``out_keep[31:0]``           out    byte enables, contiguous from byte 0
``out_last``                 out    last data beat of the block
``out_seq[15:0]``            out    the block's sequence number
``done_valid``               out    a completion record is present
``done_ready``               in     the top takes the record at this edge if ``done_valid`` is high
``done_seq[15:0]``           out    sequence number
``done_crc[31:0]``           out    computed CRC (0 for a format error)
``done_crc_stored[31:0]``    out    CRC from the block header
``done_crc_error``           out    the computed CRC differs from the stored one (0 for a format error)
``done_error[3:0]``          out    format error code
``done_next[1:0]``           out    next-header error: bit 0 randomised, bit 1 origin pointer
``done_bytes[23:0]``         out    output bytes of the block
``stat_[15:0]``              out    status, below
``ctl_clear``                in     one-cycle pulse that clears the sticky status
``scan_en``                  in     scan shift enable
``test_mode``                in     test mode
``scan_in[7:0]``             in     scan chain inputs
``scan_out[7:0]``            out    scan chain outputs
===========================  =====  ====================================================================

Load. While ``load_ready`` is high the top may start a block. The words of a block follow at one per cycle or with
gaps, with ``load_valid`` high for each, and the lane takes every word offered. The word carrying the first bit of
block bit k is word k div 64 at bit k mod 64. ``load_ready`` falls within two cycles of the first word and rises when
the lane can take another block, so the top ignores it for a lane it has just loaded until it has seen it low. A mark
rides on any word of the block, at most one per word.

Output. ``out_valid`` and ``out_ready`` both come from flip-flops. A beat moves at an edge where both are high. The
lane holds its beat until then. The beats of a block come in order and after all beats of the lane's previous block.
``done_`` works the same way. The record is raised when the block's CRC compare completes, or when its format error
is known, whether or not its last beat has been taken. Records come in block order.

Status (``stat_``). Bits 1 to 3 are sticky until ``ctl_clear``, and a bit set in the cycle of a clear stays set.

=======  ==============================================================================
Bits     Meaning
=======  ==============================================================================
0        busy: the lane holds a block
1        a block had a format error
2        a block had a CRC mismatch
3        reserved, 0
7:4      error code of the last block with a format error
15:8     blocks completed, modulo 256, cleared by ``ctl_clear``
=======  ==============================================================================

Format error codes
------------------

A block with a format error emits no data. Where several apply, the first met in decoding order is given. An
oversize load without a mark is reported as code 9 without decoding. An oversize load with a mark is decoded, and
unless its end-of-block symbol ends exactly at a mark it is reported as code 9, whatever else decoding found.

====  ===========================================================================
Code  Error
====  ===========================================================================
1     randomised bit set in the block header
2     number of tables outside 2 to 6
3     number of selectors 0, above 41, or fewer than the block's symbols need
4     a selector not below the number of tables
5     a code length outside 1 to 20
6     a code table that is incomplete or over-full
7     the block decodes to more than 2,048 bytes
8     origin pointer at or beyond the block length
9     oversize block
10    the bit reader passed the loaded data
11    the end-of-block symbol ends neither at the loaded length nor at a mark
12    no byte value used in the symbol map
====  ===========================================================================

A CRC mismatch is not a format error. It is flagged on the block status beat, after the data. Data that ends with
four equal bytes and no count byte gives those four bytes.

Revision A1
-----------

Revision A1 changes two behaviours of A0 and keeps its ports, beat formats, register map and every other rule. A
block with data ends with its last data beat, which carries the block's flags and is sent only after the block's CRC
compare, and no block status beat follows it. Lane status bit 3 reports an origin pointer at or beyond the block
length.

Final data beat
~~~~~~~~~~~~~~~

The last data beat of a block without a format error is the block's final beat. It holds the block's last 1 to 32
bytes, as in A0, and these fields:

===================  =====================================================================================
Field                Final data beat
===================  =====================================================================================
``m_axis_tdata``     bytes 0 to n - 1 of the beat, the block's last n bytes, n from 1 to 32
``m_axis_tkeep``     bits 0 to n - 1 set, the others 0
``m_axis_tlast``     1
``tuser[15:0]``      the block's sequence number
``tuser[17:16]``     0, a data beat
``tuser[18]``        CRC mismatch: the CRC computed over the block's output differs from the stored one
``tuser[19]``        0
``tuser[20]``        next-header error
``tuser[23:21]``     0
===================  =====================================================================================

Every other data beat is as in A0, with ``m_axis_tlast`` and ``tuser[23:18]`` at 0. The flags are those that the A0
block status beat would give in ``tuser[20:18]``. The fields that only the A0 status beat carries (the computed and
stored block CRC, the byte count and the two next-header reasons) are not sent for a block with data. The stream beat
is unchanged, and its combined CRC still covers every block.

A block with a format error has no data beats and ends with its block status beat exactly as in A0.

Order. The final data beat is not sent before the block's CRC compare has completed, so beats of later blocks can pass
it. A block's final beat still follows all its data beats, and a stream beat follows the final beats of all blocks of
its stream. Backpressure holds beats as in A0.

Reorder window. Block s is not dispatched until the final beat of block s - 16, its final data beat or its status beat,
has been accepted.

Registers. ``BLOCKS`` counts blocks whose final beat was accepted, of either kind. ``ERRORS[31:16]`` counts final beats
accepted with the CRC mismatch flag, and ``ERRORS[15:0]`` counts block status beats with the format error flag, as in
A0.

Origin pointer status
~~~~~~~~~~~~~~~~~~~~~

Bit 3 of ``stat_``, and of the ``LANE``\ i register, which is reserved in A0, reads 1 once the lane has reported a block
with format error code 8 (origin pointer at or beyond the block length). It is sticky like bits 1 and 2, apart from
them, so that a later block with another format error, which replaces the code in bits 7:4, leaves it set.

=======  ==============================================================================
Bits     Meaning in A1
=======  ==============================================================================
3        a block had an origin pointer at or beyond the block length (format error code 8)
=======  ==============================================================================

The bit follows the reported code. A block whose origin pointer is out of range but which fails first with another
code (a randomised block, say, or an oversize load) leaves the bit unchanged. A block with code 8 sets bits 1 and 3 and
the code field together.

The lane sets the bit at the clock edge at which it raises ``done_valid`` for the block's record, together with bit 1,
bits 7:4 and the count in bits 15:8. The lane registers ``ctl_clear`` before it acts, so a ``ctl_clear`` sampled at
edge k clears the sticky bits at edge k + 1. A record raised at edge k + 1 or later sets its bits after that clear, so
they read 1 and the count reads 1. A record raised at edge k or earlier is cleared with the rest. A ``rst_n`` clears the
bit with the other status bits.

``LANE``\ i returns the lane's ``stat_`` as registered one core cycle earlier. A read returns:

=============================================================  =====  =====  ==========  ============
Since the last clear or core reset                             Bit 1  Bit 3  Bits 7:4    Bits 15:8
=============================================================  =====  =====  ==========  ============
no format error                                                0      0      0           count
format errors, none of them code 8                             1      0      last code   count
a code 8 block and no later format error                       1      1      8           count
a code 8 block, then another format error                      1      1      later code  count
a code 8 record raised in the cycle in which the clear acts    1      1      8           1
=============================================================  =====  =====  ==========  ============
