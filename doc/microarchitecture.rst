Lane microarchitecture
======================

The lane is built from three data-path sections and a sequencer. The front (``bzd_lane_front``) loads the block,
parses its header, builds the code tables and decodes Huffman symbols. The middle (``bzd_lane_mid``) runs move-to-front
with zero-run expansion and counts bytes in phase A, and runs the cumulative count and scatter in phase B. The back
(``bzd_lane_back``) runs the pointer chase, the RLE1 expander, the CRC-32 and the output packer in phase C. The
sequencer (``bzd_lane_ctl``) starts the phases, keeps the context of each block held and drives the completion record
and the status. ``bzd_lane`` holds the port flip-flops, the reset stage, the count memory and its multiplexer.

All internal signals are on ``clk``. ``rst_n`` inside the lane is the registered copy of the port and resets
synchronously. A one-cycle pulse is named as an event. Every memory read returns its word in the next cycle only.

Memories
--------

=====================  ===========================  =======  =====================================================
Memory                 Wrapper and macro            Owner    Use
=====================  ===========================  =======  =====================================================
compressed block       2 x ``bzd_ram_256x64``       front    word w in macro w mod 2 at address w div 2
code tables            ``bzd_ram_256x64``           front    40 words per table: 3 words of counts per code
                                                             length, 37 words of symbols sorted by length,
                                                             seven 9-bit symbols to a word
move-to-front output   ``bzd_ram_256x64``           middle   byte i at word i div 8, byte lane i mod 8
counts                 ``bzd_rf_128x64``            shared   front: code lengths and the sort (phase A);
                                                             middle: byte counts (phase A) and the running
                                                             positions (phase B). Counter b is in word b div 2,
                                                             half b mod 2
next-pointer vector    8 x ``bzd_ram_256x32``       back     entry j in bank j mod 8 at address j div 8,
                                                             bits 18:8 pointer, bits 7:0 byte
=====================  ===========================  =======  =====================================================

The count memory has a client port on the front and one on the middle, each with ``ren``, ``raddr[6:0]``, ``rdata``,
``wen``, ``waddr[6:0]``, ``wdata[63:0]`` and ``wmask[63:0]``. ``bzd_lane`` connects the front's port while the front
raises ``front_cnt_busy`` and the middle's otherwise. The front drops ``front_cnt_busy`` before its first symbol.

Phases and overlap
------------------

=======  =========================================  =====================================================
Phase    Work                                       Starts when
=======  =========================================  =====================================================
load     words into the compressed buffer           ``front_free`` is high (buffer empty)
A        header, tables, symbols, MTF and counts    the block is loaded and phase B of the previous block
                                                    has ended
B        cumulative count and scatter               phase A has ended without error and the chase of the
                                                    previous block has ended
C        chase, RLE1, CRC and packing               phase B has ended
=======  =========================================  =====================================================

Phase A of block n+1 runs beside phase C of block n, and the load of block n+1 beside phases B and C of block n.
``load_ready`` is high while the front can take a block and the lane holds at most one block.

Inverse transform
-----------------

In phase B the middle reads byte ``b = ll[i]`` for i from 0 to nblock-1, takes ``j = pos[b]`` and increments it, and
writes entry j of the next-pointer vector as ``{i, b}``, where ``pos[b]`` starts as the number of bytes below b. The
chase reads entry ``orig``, then entry ``p`` for each pointer p that it reads, nblock times, and the byte of each entry
is the next output byte. This is the order that bzip2's decoder produces.

Front
-----

================================  ====  ===========================================================
Signal                            Dir   Description
================================  ====  ===========================================================
``load_*``                        in    registered copies of the lane's load ports
``front_free``                    out   the compressed buffer can take a block
``front_loaded``                  out   a block is loaded and waits for phase A
``a_start``                       in    event: start phase A on the loaded block
``hdr_valid``                     out   event: the symbol map is parsed
``hdr_used[255:0]``               out   with ``hdr_valid``: bit b set when byte value b is in use
``hdr_in_use[8:0]``               out   with ``hdr_valid``: number of byte values in use
``sym_valid``, ``sym_ready``      out   symbol handshake, a symbol moves when both are high
                                  in
``sym_value[8:0]``                out   0 RUNA, 1 RUNB, v from 2 up: move-to-front position v-1
``sym_eob``                       out   the end-of-block symbol
``a_done``                        out   event: the front has finished phase A
``a_error[3:0]``                  out   with ``a_done``: format error code or 0
``a_next[1:0]``                   out   with ``a_done``: the block ended at a mark with these reasons
``a_crc[31:0]``                   out   with ``a_done``: the stored block CRC
``a_orig[23:0]``                  out   with ``a_done``: the origin pointer
``a_seq[15:0]``                   out   with ``a_done``: the sequence number
``front_cnt_busy``                out   the front owns the count memory
``fcnt_*``                        both  the front's count memory port
``abort``                         in    event: return to idle and free the buffer
================================  ====  ===========================================================

The front checks the boundary when the end-of-block symbol has been consumed: its bit position must equal the loaded
length or the offset of a mark. The end-of-block symbol is passed to the middle before ``a_done``. An oversize block
without a mark gives ``a_done`` with code 9 without decoding. One with a mark is decoded, and gives code 9 unless its
end-of-block symbol ends exactly at a mark. After ``a_done`` the compressed buffer is free.

Middle
------

================================  ====  ===========================================================
Signal                            Dir   Description
================================  ====  ===========================================================
``hdr_*``, ``sym_*``              in    from the front
``mtf_done``                      out   event: the end-of-block symbol is processed and the output
                                        bytes are written
``mtf_nblock[11:0]``              out   with ``mtf_done``: bytes written, the block length
``mtf_error[3:0]``                out   code 7 when the output passed 2,048 bytes (raised at once,
                                        with ``mtf_done``), else 0
``b_start``                       in    event: start phase B
``b_nblock[11:0]``                in    with ``b_start``: the block length
``b_done``                        out   event: the next-pointer vector is written
``nv_we``                         out   next-pointer write
``nv_index[10:0]``                out   entry index j
``nv_data[18:0]``                 out   pointer and byte
``mcnt_*``                        both  the middle's count memory port
``abort``                         in    event: return to idle
================================  ====  ===========================================================

Back
----

================================  ====  ===========================================================
Signal                            Dir   Description
================================  ====  ===========================================================
``nv_*``                          in    next-pointer writes from the middle
``c_start``                       in    event: start phase C
``c_orig[10:0]``                  in    with ``c_start``: the origin pointer
``c_nblock[11:0]``                in    with ``c_start``: the block length
``c_seq[15:0]``                   in    with ``c_start``: the sequence number
``chase_busy``                    out   the chase still reads the next-pointer vector
``out_*``                         out   the lane's output port flip-flops
``out_ready``                     in    the lane's output port
``c_done``                        out   event: the last byte has passed the CRC
``c_crc[31:0]``                   out   with ``c_done``: the computed CRC
``c_bytes[23:0]``                 out   with ``c_done``: output bytes
================================  ====  ===========================================================

The RLE1 decoder turns each byte from the chase into a token of a byte value and a count from 1 to 256, and a queue
holds six tokens. A run's fourth byte waits for its count byte and joins the repeats in one token. The chase stops
while the queue is full. Each cycle the expander takes up to four tokens from the head of the queue and gives four
output bytes, fewer only at the end of a block or when the queue holds fewer, and a token longer than the bytes left
in the cycle stays at the head with its count reduced. The expander stops while the packer's beat is full and not
taken. The CRC and the packer take the expander's one to four bytes, of any values, in one cycle.

Sequencer
---------

``bzd_lane_ctl`` raises ``a_start``, ``b_start`` and ``c_start`` by the rules above, checks the origin pointer against
``mtf_nblock`` (code 8) and takes a front or middle error as the block's result, with ``abort`` to both. It keeps the
sequence number, stored CRC, origin pointer and next-header reasons of the block in phase A and of the block in phases
B and C. It drives the ``done_`` record in block order (a failed block's record waits for the record of the block
before it), ``load_ready`` and ``stat_``.
