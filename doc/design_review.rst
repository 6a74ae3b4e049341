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
R24    minor     The farthest load words (``g_lane[5]/load_data[34]``  Stated in the specification as measured. The      the flat setup check, and the top's setup
                 and lane 2's) reach the lane pin about 702 ps after   lane's own path from those pins is short, so      at sign-off
                 the mean register arrival at placement, against the   flat slack is +232 ps, but the budget's detour
                 top's 650 ps share of the lane input budget.          margin is spent.
R25    minor     The unit region table, ``flow/README.rst`` and the    Brought up to date from ``top_r5``.               none needed
                 stitch script's comment still described the 23.76
                 um spine and the strip stitch.
=====  ========  ====================================================  ================================================  ==========================================

Review of the end stage's turn register
---------------------------------------

After closure of A0 the end stage was changed so that A1's word select reads flip-flops (commit 79d7f0c, with the
specification's text in commit 5ddc9be). Due entries are now picked in rotation into a turn register a cycle ahead of
the status beat, the status beat and the block result are made from that register, and an entry is marked sent when
its turn is loaded. A1's patch was rewritten on the new register. The change was read by an engineer who had not
written it, in A0's RTL and in the A1 RTL that ``eco/a1_rtl.patch`` gives, working these cases cycle by cycle: a held
last beat in A1 while an earlier block's record arrives and while a later block's record arrives first, a format
error's status beat against a held last beat and a format error's turn in A0, the 16-block window full with entries
freed and reused by block s + 16, egress backpressure in each cycle of the hold and of the turn, a core reset in
mid-transfer, and R13's overtaking case. The stream beat's priority, ``idle`` and the fairness of the rotation were
read as well.

In A0 a last data beat granted in cycle t marks its entry at t + 2, where the turn is loaded if the record is in. The
status beat is granted at t + 3, while data beats of other blocks take t + 1 and t + 2. A block's status beat still follows its data, and a stream beat still follows the status beats of its
blocks, because the same grant writes the block result. A format error's entry is due in the cycle after its record is
taken and is granted a cycle later. The turn register only ever holds a valid entry that is marked sent. An entry is
freed when its final beat is accepted, and that beat leaves from the turn register, so the turn has let the entry go
at least two cycles before its slot is free, and block s + 16 cannot reach the slot before the dispatcher has seen the
acceptance. Backpressure and a stream beat stop only the grant, so the loaded turn, the rotation and, in A1, the held
beat wait unchanged until the egress register pair has room and the stream beat has gone. A core reset clears
``turn_valid``, the entry flags and both register pairs in the same cycle. The turn's fields have no reset and are
read only under ``turn_valid``. ``idle`` needs no term for the turn register, since a loaded turn always has a valid
entry behind it. The rotation advances once for every load and every load is granted once, so a due entry waits at
most 15 other turns, as before. The change adds 113 flip-flops and one clock gate, each read by A0's status beat or
block result, and nothing of A1's hold. The format error is kept as a flop of its own beside the code, from which A0
could decode it, because A1's select reads it.

In A1 a last beat that reaches the head in cycle h marks its entry at h + 1. With the record in, the turn is loaded
then, and the beat is granted at h + 2 as the block's final beat with the turn's flags. Until the record arrives the
beat stays at the head. The record of an earlier or a later block that arrives meanwhile only fills its own entry,
which is not due, because its last beat is not at the head. A format error that becomes due beside the held block
takes its turn in rotation. Its status beat leaves while the head stays, since the final grant needs a turn without a
format error, and the held block's turn is loaded in the same cycle. In R13's case in A1, block 8's last beat waits at
the head for record 8, which comes on its own stream, and block 7's beats behind it follow. The ``top_overtake`` case
showed a later block's last data beat ahead of the earlier one's by 6 beats in A0 and by 9 in A1.

The cases were also run on a bench of the end stage alone, written for this review and not kept. It drove A0 and A1 on
the new and on the previous end stage with the cases above (the format error's record swept from four cycles before to
four after the held beat reaches the head, stalls of one to three cycles at each of ten offsets, a reset at each of 30
cycles of a transfer, 16 format errors due at once) and with 9,000 random blocks each, whose records came up to about
ten blocks out of order, with up to 40% format errors, the egress ready in 20 to 100% of cycles and stream beats
between. It checked every beat and block result, and asserted in every cycle that the turn register holds a sent,
valid entry, that a record never lands on a valid entry and, in A1, that a final grant finds the last beat of the
turn's own block at the head. All of it passed. The longest wait of a due entry was 3 other turns. With the egress
always ready, A0 took the same cycles on both end stages (2,227 beats of 300 blocks in 2,227 cycles). The findings:

=====  ========  ====================================================  ================================================  ==========================================
Id     Severity  Failing case                                          Fix                                               Covered by
=====  ========  ====================================================  ================================================  ==========================================
R26    none      The plan registers the head entry's record state for  No change. An entry without a format error is     the A1 top bench, which compares the flags
                 A1 as well, but the change registers only the picked  due only while its last beat waits at the head,   of every final beat. A copy that makes an
                 entry. A1's final data beat takes its data from the   and that beat leaves the head only by the grant   entry due on any beat of its block fails
                 head and its flags from the turn register, so a turn  of that entry's turn, since the data path         ``test=merge`` and passes
                 that held another block would give it wrong flags.    refuses a last beat. The turn therefore holds     ``test=workload``
                                                                       the head's block.
R27    minor     The status beats of a full window must leave one a    Test added. Sixteen format errors fill the        top bench ``test=merge``, case
                 cycle. A turn register that is loaded only when       window while the egress is held, so that every    ``top_lanes``, in A0 and A1
                 empty, and not again in the cycle of its grant, left  entry is due at once, and after the release
                 12 idle cycles among 16 status beats, and a copy      their status beats must leave without an idle
                 with that fault passed ``workload``,                  cycle.
                 ``backpressure``, ``errors`` and ``window``.
R28    minor     A core reset while the window is full, the egress     Test added. The same case fills the window again  top bench ``test=merge``, case
                 held and entries marked sent. A copy whose sent       with the egress held, resets the core there,      ``top_lanes`` (the copy stops on the
                 flags survive the reset leaves three blocks of the    then runs ``top_hold`` and checks the registers.  watchdog)
                 next case without status beats, and it passed
                 ``reset_core`` and ``errors``.
R29    none      ``turn_valid`` without its reset passes every bench   No change. The reset stays, and a mutant that     none possible at the specified reset
                 run. While the core reset is held, the egress         drops it will survive.                            length
                 register pair and the stream beat clear, and the
                 status grant then clears ``turn_valid`` within two
                 edges, so only a reset shorter than two cycles,
                 which test mode alone allows, would show the loss.
R30    minor     In A1 the held last beat is granted two cycles after  No change. The egress carries about 8% of its 32  the A1 bench's throughput figure
                 it reaches the head with its record in, one more      bytes a cycle, and the A1 bench gives 2,533
                 than on the previous end stage. With the egress       bytes per 1,000 cycles against A0's 2,531.
                 always ready, 300 blocks with data took 2,532 cycles
                 against 2,232.
R31    minor     The specification says the turn register holds the    Open. The specification should say at least one   none needed
                 picked entry one cycle ahead of the status beat.      cycle ahead.
                 Under backpressure or a stream beat it holds it
                 longer.
=====  ========  ====================================================  ================================================  ==========================================

The top bench was run with the new case through ``signoff run`` (``--only lock,design,bench``) on A0 and on A1, whose
bench patch applies unchanged. Both passed 16 of 16 items, with 2,531 and 2,533 output bytes per 1,000 cycles, and the
``merge`` run printed ``status beats of a full window: 16 of 16 taken, 0 cycles without a beat`` in both. The twelve
runs took 52 s for A0 and 59 s for A1 on a shared machine, about 2.5 s of it in the new case. Copies of the end stage
with one fault each were built with the top bench outside the project and started from a zero state:

========================================  ============================  ================================================
Copy                                      Runs                          Result
========================================  ============================  ================================================
turn loaded only when empty (A0, A1)      ``merge``                     fails in both, 12 idle cycles among 16 status
                                                                        beats. A0 passes ``workload``, ``backpressure``,
                                                                        ``errors`` and ``window``
sent flags kept through a core reset      ``merge``, ``reset_core``,    ``merge`` fails with 26 of 29 beats of
(A0)                                      ``errors``                    ``top_hold`` after the reset. The others pass
entry marked sent at its grant (A0, A1)   ``merge``                     fails in both, one entry given two turns
final grant on a format error's turn      ``merge``, ``errors``,        ``errors`` fails with a data beat lost at a
(A1)                                      ``backpressure``              format error's status beat. The others pass
entry due on any beat at the head (A1)    ``workload``, ``merge``       ``merge`` fails with a data beat sent as final.
                                                                        ``workload`` passes
``turn_valid`` without reset (A0, A1)     ``merge``, and                passes, as R29 explains
                                          ``reset_core`` on A0
========================================  ============================  ================================================

Not run in this review: the four-state, gate-level and scan-shift simulations of the changed end stage, its timing,
and the mutant draw.
