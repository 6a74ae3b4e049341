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

Review of the revision after the first full pass
------------------------------------------------

The first full layout of both levels showed an overflowing spine and a clock insertion far above its limit, and the
plan was revised (distributed merge, clock budgets by level). The revision was read in the same way, by working
concrete cases through it. The findings that held are below.

=====  ========  ====================================================  ================================================  ==========================================
Id     Severity  Failing case                                          Fix                                               Covered by
=====  ========  ====================================================  ================================================  ==========================================
R13    serious   Beats and records travel east on separate streams.    The end stage accepts every record on arrival     top bench ``test=merge``, case
                 Block 7 is in a lane of column 1 and block 8 in a     into a 16-entry table indexed by the low four     ``top_overtake``, in which a later
                 lane of column 3. With the egress stalled, record 7   sequence bits and frees an entry only when its    block's beats overtake an earlier
                 reaches the end stage first, but block 8's beats      block's final egress beat is accepted. A1's       block's record, in A0 and in the A1
                 overtake block 7's at column 3. If records are taken  held last beat reads the entry.                   bench
                 in arrival order, A1 deadlocks: beat 8 waits for
                 record 8 behind record 7, and record 7 waits for
                 beat 7 behind beat 8.
R14    none      With balanced clocks the egress register launches     No change. The port budgets count from the mean   the port timing of the top's sign-off run
                 near 545 ps and seems to miss the 590 ps output       clock arrival at the level's registers, so an
                 delay.                                                egress register near that mean has the full
                                                                       551 ps for clock-to-output and wire.
R15    moderate  The lane's share of 240 ps has no margin. A minimal   The lane gets at most 295 ps and the top at most  the flat insertion check, and the clock
                 path on M5 from the lane pin to its farthest flop     290 ps from ``core_clk`` to every lane clock      arrival at each lane pin in the run
                 (229 um) gives 224 to 243 ps, while the top's trunk   pin, with 10 ps in hand.                          records
                 on double-width M7 with buffers 165 to 220 um apart
                 reaches the far lane pins (670 um) in about 270 ps.
R16    moderate  100 ps of cross-lane skew less the 25 ps lane-pin     The spread inside a lane is at most 65 ps. Near   the flat skew check at both corners, and
                 window leaves 75 ps for the spread inside a lane,     branches are matched with wire under the trunk's  the lane's own insertion check
                 which had no limit and measured 80 ps. Delay matched  rule where possible, and the pin window is
                 with buffers on near branches shrinks at FF (about    checked at SS and FF.
                 126 ps at SS to 64 ps at FF) and uses the whole pin
                 window there.
=====  ========  ====================================================  ================================================  ==========================================

The distributed merge was then read in the same way by an engineer who had not written it, working ordering, the
16-block window, egress backpressure, a core reset in mid-transfer, R13's case and an emulation of A1's held last beat
through the RTL and the bench. None of these failed. The findings below are about A1's room, a claim of the
specification, and sizes.

=====  ========  ====================================================  ================================================  ==========================================
Id     Severity  Failing case                                          Fix                                               Covered by
=====  ========  ====================================================  ================================================  ==========================================
R17    moderate  In A1 a good block's final beat is its last data      The end stage registers ``m_axis_tlast`` of each  every top bench run (the same function in
                 beat, but the table entry and the reorder window      accepted beat, and the entry and the window are   A0); the A1 bench, whose blocks end on a
                 were freed only by an accepted status beat, so A1     freed by an accepted final beat that is not a     data beat
                 would stop after 16 blocks unless a spare flop took   stream beat. In A0 only status and stream beats
                 the last bit.                                         carry tlast, so nothing changes there.
R18    minor     With only lanes 3 to 5 busy and the egress at 33%     The specification states the equal share only     top bench ``test=merge``, case
                 ready, the egress took 156, 143 and 111 beats of      while all lanes have beats, and what the idle     ``top_fairness``, where the lanes' beat
                 them, since a column keeps the turns of idle western  western lanes cost the eastern ones.              counts may differ by at most two
                 lanes for the west stream.
R19    minor     The lane-to-merge row of the timing risks and the     Restated for the dispatcher-to-lane path (about   the top's sign-off port and setup timing
                 lane port budgets described a 550 um output wire,     550 um) and the lane-to-column and
                 which is now a short hop to the column stage.         column-to-column hops (about 200 um).
R20    minor     The merge grows by about 1,980 flops and 16 clock     Recounted from the first synthesis of the new     the cell count in the run record
                 gates, about 8% of the top's logic cells, most of     RTL in the run record.
                 them at the east end.
R21    minor     ``LANES`` of 7 does not elaborate, since a column     The specification states that ``LANES`` must be   elaboration of the bench at 6 lanes
                 holds two facing lanes.                               even.
=====  ========  ====================================================  ================================================  ==========================================

The floorplan change that widened the spine to 34.56 um and stitched the top's flops by clock branch was read by an
engineer who had not made it, working the outline, pins, channels, trunk insertion, grid, bump positions, spare reach,
chain lengths and the lane port budgets through the placed and globally routed ``top_r5``. The outline, pins,
channels, clock insertion (about 551 ps to the latest flop at SS), grid, bumps, spares and chain lengths recomputed as
stated. The findings:

=====  ========  ====================================================  ================================================  ==========================================
Id     Severity  Failing case                                          Fix                                               Covered by
=====  ========  ====================================================  ================================================  ==========================================
R22    moderate  Chain 7's last lane pin and its lockup latch stand    The stitch also takes off the buffers on the      the top's setup timing at sign-off, on
                 71 um apart, but the wire runs through 11 placement   latch's input and lets repair buffer the direct   ``scan_in`` pins behind each row-end
                 buffers by way of the west edge (about 1,080 um),     wire.                                             latch
                 since they were placed for the latch's old place
                 beside ``scan_out``. The latch borrows 520 of its
                 536 ps and the path to
                 ``g_column[2].u_column/u_stage.out_beat[264]/SI``
                 misses setup by 20 ps after global routing.
R23    minor     ``-allow_congestion`` lets a global route that ends   Taken out, since the spine clears its overflow    the global-route log of each run
                 with overflow go on to detailed routing, as the       in 10 of the 30 extra rounds.
                 first layout did with 1,828 shorts.
R24    minor     The farthest load words (``g_lane[5]/load_data[34]``  Stated in the specification as measured. The     the flat setup check, and the top's
                 and lane 2's) reach the lane pin about 702 ps after   lane's own path from those pins is short, so      setup at sign-off
                 the mean register arrival at placement, against the   flat slack is +232 ps, but the budget's detour
                 top's 650 ps share of the lane input budget.          margin is spent.
R25    minor     The unit region table, ``flow/README.rst`` and the    Brought up to date from ``top_r5``.               none needed
                 stitch script's comment still described the 23.76
                 um spine and the strip stitch.
=====  ========  ====================================================  ================================================  ==========================================
