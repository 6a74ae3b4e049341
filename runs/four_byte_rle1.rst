Four-byte RLE1: make signoff at commit 5ba646d
==============================================

The RTL of commit 5ba646d gives RLE1 a token queue and an expander of four output bytes a cycle, counts the scanner's
word slots in ``STATUS.idle``, and leaves ``scan_en`` free in both shift modes. ``make -j8 signoff`` ran on it in an
empty build folder from 02:54 to 07:00. The tests of commits c008860, 42b88c8 and 7e5c216 (the idle test, the
output-bound workload blocks and the open-run blocks) were committed during the lane's flow, before any sign-off stage
started, and ``make a1-sources`` was run again by hand then, so that the A1 benches hold them too. No RTL, constraint
or flow file changed between 5ba646d and the sign-off stages.

=================  ==========  ========  ===================================================================
Stage              Time        Result    Notes
=================  ==========  ========  ===================================================================
lane-flow          76.5 min    exit 0    slower than 54.6 min, with the CI benches run beside it
lane-signoff       28.8 min    PASS      ``SIGNOFF PASS bzd_lane``, 28 checks, recorded
a1-lane            27.5 min    exit 0    router reported no violation
lane-a1-signoff    26.4 min    FAIL      one M2 short, failing ``routing`` and ``lvs``
top-flow           96.4 min    exit 0    setup -8.15 ps at the flow's final report
top-repair         71.2 min    exit 1    the final ECO stage left three slew misses
=================  ==========  ========  ===================================================================

Every stage after ``top-repair`` was skipped, so the top has no sign-off run and A1 of the top was not made.

Lane
----

``lane_r8`` passes every check. Against ``lane_r7p`` (release 1.0):

===========================  ================  ================
Figure                       lane_r7p          lane_r8
===========================  ================  ================
``bench_block_cycles``       6,238 (text)      7,897 (22,905-byte blocks)
setup slack, SS              +75.4 ps          +109.6 ps
hold slack, FF               +5.3 ps           +0.8 ps
timed endpoints              33,358            42,013
synthesized cells            39,865            40,910
cell area                    6,389 um2         6,507 um2
power                        63.43 mW          63.03 mW
===========================  ================  ================

The workload now holds output-bound blocks, so the two block times measure different blocks. ``scan_en`` is timed in
the shift mode: its worst setup slack is +6.093 ns at SS (a scan flop's SE pin in the move-to-front list) and its
worst hold slack +13.5 ps at FF (``u_ctl/done_bytes[8]``), with the clock gates' SE pins among the endpoints (+6.169 ns
setup). The hold margin of +0.8 ps is on ``u_front.u_huffman/g_length[11].current_limit[5]``'s scan input at FF in
the shift mode, below the 4 to 6 ps that flat timing has taken from a lane's hold before.

Lane A1
-------

Sign-off read one short, which the ECO's router had not reported::

    fail rules/Short/M2: 1 in .../routing/violations.txt: u_ctl/_0047_ and u_ctl/_0452_ at 78.602 121.545 um
    eco: detailed routing ended with no violations (eco_route_drc.rpt)

``u_ctl/_0452_`` is touched by the A1 plan (it feeds a spare NAND2). In the scratch session its new M2 runs from its
kept VIA12 at x 78.516 um east to 78.822 um, across the V1, M2 and V2 stack of the held net ``u_ctl/_0047_`` at
x 78.583 to 78.611 um, which the scratch database holds as fixed wiring. The router did not count it. Commit 25a185b
checks the routed wiring against every held net's wiring in the scratch session before the splice, and routes an
overlapped held net again with the touched ones. Run on this scratch database, the check reports exactly this short::

    eco: M2 of u_ctl/_0452_ overlaps held u_ctl/_0047_ at (78583, 121536, 78611, 121554)

The check took 3.6 minutes on the lane. ``make a1-lane`` with it was started at the end of the session and its result
is not recorded here.

Top
---

The flow ended at -8.15 ps of setup. The repair round and the final ECO stage then gave +19.8 ps of setup and -8.7 ps
of hold in the final stage's own session, and the Vt swaps left three pins over the 304 ps slew bound::

    vt eco: round 2, 3 pins over 304.0 ps
    Error: slew_vt_eco.tcl, 98 vt eco: 3 pins still over 304.0 ps: {g_lane[5].u_lane/load_seq[10]}
      {g_lane[2].u_lane/load_seq[10]} place9138/A

The two lane pins are the load sequence bus to the two far lanes, which ``top_r16`` met. The top's closure on the new
lane is the next work: the hold miss at FF, then these nets, which want buffering rather than a Vt swap.
