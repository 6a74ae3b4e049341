Design review
=============

The plan was reviewed against the requirements before design work, by reading it and working concrete cases through
it. A second reading of the plan against the requirements followed. Each finding that held is below, with its failing
case, the fix in the specification and the test or run that covers it. The state of each covering test is in the
README.

=====  ========  ====================================================  ================================================  ==========================================
Id     Severity  Failing case                                          Fix                                               Covered by
=====  ========  ====================================================  ================================================  ==========================================
R1     serious   A block that expands to about 104 KB (409 runs of     The dispatcher holds block s until block s - 16   top bench ``test=window``: the expanding
                 count 251) keeps its lane in phase C for about        has left. The combine table has 16 entries by     block and 20 text blocks, every block CRC,
                 26,000 cycles while the other lanes finish about 27   the low four bits of the sequence number. A lane  the stream CRC and the stall at the window
                 later blocks, so a combine table of 2 x LANES         takes a load only while it holds at most one
                 entries overflows, and a lane could hold three        block. The window is the consumer's reorder
                 blocks.                                               depth.
R2     serious   A magic inside compressed data, about once in 2^47    A match is a boundary only when the header after  top bench ``test=false_magic`` (qualifying
                 bit offsets, splits a valid block and shifts every    it is legal. A residual false match fails the     and rejected block magics, false end of
                 later sequence number.                                lane's check that the end-of-block symbol ends    stream); lane bench ``test=marks``
                                                                       at the loaded length, and the stream is
                                                                       reported bad.
R3     serious   In A1 a block with a format error has no data beat    The completion record has its own ``done_``       lane and top benches ``test=errors`` with
                 to carry its flag, so it would vanish from egress,    channel, raised when the CRC compare completes.   every format error; top bench
                 and a merge that holds the last beat for a record     A block without data keeps its status beat in     ``test=backpressure`` with the egress held
                 raised only after that beat would deadlock.           A1.                                               on last beats
R4     moderate  A write acknowledged just before a core reset is      Each reset reaches the other domain through its   top bench ``test=reset_core``,
                 lost while ``csr_ack`` still rises, or repeated;      own synchronizer; ``csr_ack`` stays low during a  ``test=reset_csr``, ``test=reset_both``:
                 a register-side reset could clear held address bits   core reset and a held request is performed once   resets swept over every cycle of a read
                 while the core samples them.                          after it; a write seen by the core survives a     and a write, at the minimum length
                                                                       register-side reset; held address and data have
                                                                       no reset.
R5     moderate  With every chain in one domain, the register-domain   The register-domain flops lead chain 15 and join  scan-shift simulation through every chain
                 flops are on no chain.                                its core part through a lockup latch.
R6     minor     The table build shares the count memory's write port  Table build budgeted at 1,960 cycles with the     lane bench ``test=workload``, printing
                 and omitted the counter clear, so phase A was about   shared port; a first-touch vector replaces the    ``block_cycles``
                 350 cycles longer than stated.                        clearing pass.
R7     moderate  One feed point for each 50 um bump gives about 2.1%   Each bump is modelled as feed points along the    ``signoff`` ir at both levels with the
                 drop in the top against a 2% share.                   M9 straps under its 16 um pad; the 3% is shared   planned feed points
                                                                       as 0.5% in the lane and 2.5% in the top.
R8     moderate  Sized at 52% from synthesized area, the lane ends at  Utilization is measured on the final layout and   the floorplan check script on the placed
                 55 to 59% after scan, the tree, repair and spares.    the outline sized from the expected routed area.  lane, in CI
R9     minor     A full block of minimum output (1,639 bytes) at       Zero-run writes overlap decoding and the clear    top bench ``test=workload`` with
                 6,610 cycles gives 0.248 bytes a cycle for each       pass is gone, so a block takes about 6,470        minimum-output blocks, printing
                 lane, under 0.25.                                     cycles, 0.253 bytes a cycle for each lane.        ``egress_bytes_per_kcycle``
R10    serious   Block 0 is valid and 2,300 bytes long; block 1 has    A rejected block magic is recorded as a mark in   top bench ``test=false_magic`` (this
                 an origin pointer of 3,000. The scanner rejects       the block being loaded. A block whose end-of-     case); lane bench ``test=marks``
                 block 1's magic, loads it behind block 0, the load    block symbol ends exactly at a mark is delivered
                 passes 4 KiB and block 0's data is lost while block   and the header there is reported on its final
                 1 is never reported. With shorter blocks block 0      beat as a next-header error. The first magic
                 gets a false boundary error.                          after a stream header is always taken.
R11    serious   Block 0 is slow; block 15's final beat is in the      Block s is dispatched only after the final beat   top bench ``test=window`` and
                 egress register. Block 0's record is combined while   of block s - 16 has been accepted at the egress.  ``test=backpressure``, with an assertion
                 its last beat waits behind backpressure, so block 16                                                    that no beat of block s precedes the final
                 is dispatched, and its beats reach the consumer                                                         beat of block s - 16
                 while block 0 is incomplete, in the same slot of a
                 16-block reorder buffer.
R12    serious   A register write is about to load at the next         Each reset crosses into the other domain through  top bench ``test=reset_csr`` and
                 ``core_clk`` edge when ``csr_rst_n`` falls. An        a two-flop synchronizer that asserts and          ``test=reset_both``, sweeping the reset
                 asynchronously asserted synchronizer drops the        releases on the receiving clock, and the          over every cycle of a transfer; the
                 core's half of the handshake inside the setup         handshake is cleared synchronously between        sign-off crossings check
                 window, so only some bits load. ``core_rst_n`` would  transfers. The minimum reset lengths include
                 likewise drop ``csr_ack`` at any point of a           this delay.
                 ``csr_clk`` cycle, against its 2.0 ns budget.
=====  ========  ====================================================  ================================================  ==========================================

One case of the second reading did not hold. It held that balancing the egress output flops with the lanes at about
550 ps leaves 1 ps for the output path, since 1,176 - 590 - 35 = 551 ps counted from the clock pin. The port budgets
count from the mean clock arrival at the level's registers, so a balanced egress flop has the whole 551 ps. Moving it
to an early trunk tap would break the limit on port-register skew about the mean. The port timing of the sign-off run
at the top covers the egress path.
