Top closure runs
================

These runs take the top from synthesis with the flow of commit 35ff03d onwards: the scan stitch that puts each row-end
lockup latch beside its first flop, scan_en's setup left to the shift mode, and the views of the routed lane
``lane_r5``. None reached detailed routing. Each was judged at the clock tree or at global routing.

``top_r1``
----------

The stitch fix held through the tree. After the clock post step the flow's setup repair ended at 0, and hold repair
put in 4,806 buffers (3,876 endpoints, nearly all scan inputs in the end stage, whose registers are clocked 15 to 51 ps
after the balance target because the tree builder gave their gates three levels below them)::

    clock balance: round 3, lane pins at 274.8 ps, register target 475.6 ps, 0 delay buffers added
    [INFO RSZ-0032] Inserted 4806 hold buffers.

Global routing converged to no overflow in its 30 rounds (27 minutes). The repair after it then found 1,106 setup
misses, the worst -727.4 ps at ``g_lane[5].u_lane/load_data[34]``, and after 500 rounds it was still at -339.6 ps on
``g_lane[5].u_lane/scan_in[6]``, so the run was stopped. On the tree's database with placement estimates the same
load path had +336.9 ps, but arrived at the lane pin with 734 ps of slew behind 56 fF of wire, and the lockup latch
that drives ``scan_in[6]`` reached the pin with 320 ps. The lanes' timing views give their pins no slew limit, so the
flow's repair never buffered those buses; under the global router's layer assignment their RC grew past what the
estimate had allowed.

Fix: the top's flow SDC sets ``set_max_transition 280``, as the lane's does.

``top_r2``
----------

The same from the synthesized netlist with the slew limit, and with the router's resistance-aware layer assignment.
At the tree the two paths above read +406.0 ps and +215.5 ps (placement estimates), their pins at 125 ps and 87 ps of
slew. Setup repair after the tree left one scan input in the end stage at -39.6 ps, and hold repair put in 4,267
buffers. The slew check still listed ``test_mode`` at 2.7 ns: the functional SDC holds it constant, so repair leaves
its net alone, although it runs to every reset bypass of the die.

Global routing failed after its 30 rounds with an overflow of 14 (GRT-0116), against 0 in ``top_r1``.

``top_r2b``, ``top_r3`` and ``top_r4``
--------------------------------------

Without the resistance-aware assignment, and with ``test_mode``'s tree buffered before global routing (30 buffers in
10 nets, with its case lifted for that repair only). Global routing again ended its 30 rounds with an overflow, of 22
(4 horizontal, 1 vertical at the worst cell), in single-edge overflows on the spine at x = 158 um (column 0's stage)
and at x = 411 um, y = 154 to 160 um (between the combine and the end stage). ``top_r2b`` stopped there. ``top_r4``
was the same run with the congestion allowed, to reach detailed routing, and was stopped in its repair once
``top_r3`` had converged. ``top_r3`` allows 50 rounds and reached no overflow after 41 (84 minutes), with detours that
took the wire length from 743,429 um (``top_r1``) to 915,088 um::

    M6              1900581        241784           12.72%             0 /  0 /  0
    M7              3264774        227965            6.98%             0 /  0 /  0
    Total           8674570       1396727           16.10%             0 /  0 /  0

=====================================  ================  ================  ================
Figure                                 top_r1            top_r2            top_r3
=====================================  ================  ================  ================
lane clock pins at SS (estimate)       274.8 ps          274.4 ps          274.4 ps
hold buffers after the tree            4,806             4,267             4,267
setup after the tree's repair          0                 -39.6 ps          -39.6 ps
global-route overflow                  0 (30 rounds)     14 (30 rounds)    0 (41 rounds)
global-route wire length               743,429 um        -                 915,088 um
setup after global routing             -727.4 ps         -                 -642.8 ps
=====================================  ================  ================  ================

The repair after ``top_r3``'s global routing found 861 slew and 14 capacitance misses on the longer wires (1,696
buffers, 39 minutes), and then 1,349 setup misses, the worst -642.8 ps at ``u_merge_end/u_stage.out_beat[1]``, with
paths into the combine and the scanner next. After 900 rounds of setup repair the worst
path was -188.2 ps, into ``u_combine/u_streams``, and the run was stopped there.

``top_r5``: the spine widened
-----------------------------

The overflowing cells of ``top_r2b`` and ``top_r3`` lay where each column stage takes two lanes' beats and records
(about 840 pins) out of the lane edges into flops within 50 um, and between the combine and the end stage. The spine
was therefore widened from 23.76 to 34.56 um, which gives those stages 50% more rows and M2 to M4 tracks, and the 2:1
outline was kept by widening the west and east margins to about 16 um (616.896 by 308.34 um). The top's own flops are
now stitched a clock branch at a time, since chains in strips along the whole spine crossed between branches at
almost every hop.

Run ``top_r5`` went from synthesis to GDS with the lane of ``lane_r7``:

- Hold buffers after the tree fell from 4,267 to 490, and the tree's step from 20 to 8 minutes.
- Global routing needed 10 of its extra rounds for one-track overflows beside the combine (x = 433 um, on the M8
  stack band of the spine's centre line), and ended with no overflow and 706,495 um of wire in 2.5 minutes, against
  41 rounds, 84 minutes and 915,088 um in ``top_r3``. The repair after it took 33 s for slew and found 41 setup
  misses, all but one mended.
- Detailed routing converged to 0 violations in 5 iterations (19,276 after the first), with 630,986 um of wire.

The one setup miss left after global routing (-20.4 ps at ``g_column[2].u_column/u_stage.out_beat[264]/SI``) came
from the stitch: the placer's buffers on the input of each row-end lockup latch still led to the latch's old place
beside ``scan_out`` at the west edge, up to 1 mm round, so the latch borrowed nearly all of its half cycle. The stitch
now takes those buffers off as well (review R22).

Sign-off's timing and layout checks on ``top_r5`` (``--only``, the routed database copied into ``base``)::

    fail setup/func/SS: -0.060793 ns (at least 0), u_merge_end/g_entry[0].error_q[2]$_DFF_P_/QN to u_merge_end/u_stage.out_beat[6]$_DFF_P_/D; 41 of 16280 endpoints miss
    fail hold/func/FF: -0.013795 ns (at least 0), g_column[1].u_column/u_stage.out_beat[110]$_DFF_P_/QN to g_column[2].u_column/u_stage.spare_beat[110]$_DFF_P_/D; 133 of 16273 endpoints miss
    fail slew/func/SS: 52 pins over; worst u_regs/stat_q[2][3]$_DFF_P_/D 0.8293 ns (at most 0.32)
    fail drop/VSS: 7.7331 % (at most 2.5), 54.1 mV at g_lane[5].u_lane (507.804, 237.324)
    fail drop/VDD: 9.0159 % (at most 2.5), 63.1 mV at g_lane[2].u_lane (507.612, 71.01)

``equiv``, ``crossings``, ``placement``, ``macros``, ``grid``, ``routing``, ``lvs``, ``size``, ``corners`` and
``parasitics`` passed. ``structure`` failed only on ``m_axis_tuser[23:21]``, which are reserved and tied to 0 and are
now listed with their reason.

The slew misses are of two kinds. The nets from the lanes' reserved status bit and from ``test_mode`` stand under
case analysis, so repair leaves them alone, and the bit's net reaches 829 ps; it must be buffered in A0, since it is
live in A1, which can add no cell. The rest, scan enables in the scanner and a few long nets at 320 to 363 ps, carry
more slew on their routed wires than global routing estimated. The setup misses are the end stage's CRC compare into
the egress register, and the hold misses functional hops between column stages whose routed wires are shorter than
estimated.

Fix: a repair stage on the routed database, ``flow/common/route_eco.tcl`` (``make top-eco``). It reads the
layout's own extraction for both corners, repairs slew (with the case on ``test_mode`` and the status bit lifted),
setup and hold, legalizes only the new and resized cells, takes the wires off every net whose pins changed or moved,
and routes again on incremental global routes. On ``top_r5`` it read -60.8 ps and -13.8 ps at its start, exactly
sign-off's figures, put in 63 slew buffers, mended 39 of the 40 setup misses by resizing (the last is the stitch's
scan input above) and put in 525 hold buffers.

The drop is not repaired by this stage. It is recorded under Open.

``top_r7``: the first routed top
--------------------------------

``top_r7`` is ``top_r5`` from global placement with the stitch fix of R22 and without ``-allow_congestion``. The
latch inputs no longer detour, and the flow's setup after the tree's repair met with no miss left. Global routing
needed extra rounds again and ended with no overflow and 697,531 um of wire. Repair after it met setup and left hold
at +9.9 ps. Detailed routing converged to 0 violations in 7 iterations (18,128 after the first), with 623,865 um of
wire.

Sign-off on ``top_r7`` (``--only`` runs of every check but the bench, coverage and mutants, which CI runs; the
routed database in ``base``)::

    fail setup/func/SS: -0.062451 ns (at least 0), u_merge_end/entry_last[0]$_SDFFE_PN0P_/QN to u_merge_end/u_stage.out_beat[6]$_DFF_P_/D; 103 of 16280 endpoints miss, by 1.287 ns in all
    fail hold/func/FF: -0.007596 ns (at least 0), g_column[1].u_column/u_stage.out_beat[266]$_DFF_P_/QN to g_column[2].u_column/u_stage.spare_beat[266]$_DFF_P_/D; 7 of 16273 endpoints miss
    fail slew/func/SS: 22 pins over; worst u_regs/stat_q[2][3]$_DFF_P_/D 0.8108 ns (at most 0.32)
    slew/func/TT 120.43 ps (at most 60), spare_g06_flop0/CLK; 15 of 7815 pins over
    fail drop/VDD: 9.0159 % (at most 2.5), 63.1 mV at g_lane[2].u_lane (507.612, 71.01)

``equiv``, ``rtl``, ``gatesim``, ``structure``, ``crossings``, ``placement``, ``macros``, ``grid``, ``routing``,
``lvs``, ``power``, ``corners``, ``parasitics``, ``sdc``, ``constrained``, ``exceptions``, ``size`` and ``levels``
passed. Clock insertion at SS was 541 ps (mean arrival at the core registers), port skew 45 ps. The design holds
247,930 cells at all levels, against the estimate of about 240,000.

The repair stage on the routed top
----------------------------------

On ``top_r5`` the stage routed its 1,234 touched nets to 0 violations in 38 minutes on four threads, but its slew
repair used ``HB1xp67`` cells, which the flow bars, since the stage did not apply the flow's ``DONT_USE_CELLS``; the
final report then read -198.5 ps. The stage now applies the list.

On ``top_r7`` the repair put in 66 slew buffers, met setup by resizing 38 cells and put in 292 hold buffers. Its
detailed routing then stopped twice on a pin without an access point next to a new cell::

    [ERROR DRT-1231] Pin g_column\[2\].u_column/u_stage.spare_beat\[297\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_combine/g_entry\[2\].crc_q\[15\]$_DFF_P_/SE does not have access point

The stage takes the wires off every net of such a cell and routes again, and the third try ran through. It did not
converge: 4,832 violations after the first iteration and 1,574 from the fourth to the 64th, 1,155 of them shorts, the
most between the repaired scan inputs of lane 0 (``net11215`` and ``net11218``) along one M3 track at x = 16.49 um,
just inside the lane's west edge. The stage was stopped there, the top of this pass is ``top_r7`` as routed by the
flow, and ``make top-eco`` is kept outside the sign-off path until the cause is found.

Own checks on ``top_r7``: SLVT 20.3% of cells (limit 25%), spare cells 3.47% with 24.2 um of reach and every spare
flop on a register leaf and a chain, channels 12.000 and 11.976 um. The flat clock check (both levels' netlists and
sign-off's extraction) failed at SS::

    earliest 532.0 ps at g_column[1].u_column/u_stage.out_beat[175]$_DFF_P_/CLK
    latest 652.2 ps at u_merge_end/u_stage.spare_beat[136]$_DFF_P_/CLK
    FAIL clock_insertion top SS 652.2 ps (limit 595 ps)
    FAIL clock_skew top SS 120.2 ps (limit 100 ps)

At FF it passed (475.0 ps, 96.3 ps). The end stage's gated branches, which the tree's balance step brought to 492 ps
on placement estimates, arrive about 100 ps after the other registers on the routed wires. Flat timing agreed with
sign-off (setup -62.5 ps at SS, hold -7.6 ps at FF). The top's 16 chains trace through every lane
(3,374 to 3,427 flops each) once the tracer follows up to 40 repeaters, since chain 0 ends 600 um from its
``scan_out`` pin behind 15.

``top_r8``: the new grid
------------------------

The drop on ``top_r5`` and ``top_r7`` is where the analysis draws each lane's current, the middle of each of its M5
pins, with the nearest stacks 1.6 to 4.8 um away (specification, Top grid). The grid now has M8 pairs every 6.9 um
over the lane rows, a band of narrow M8 straps on each row's pin middle and 32 M9 pairs a lane pitch; on a copy of
``top_r5`` sign-off's drop check read 1.81% on VDD and 1.67% on VSS. ``top_r8`` is ``top_r7`` from the floorplan on
that grid: global routing ended with no overflow (697,113 um), setup met and hold +9.8 ps after its repair, and
detailed routing converged to 0 violations in 8 iterations (18,583 after the first, 623,489 um of wire). Sign-off's
drop check on it (``--only``)::

    build/signoff/top_r8_check/ir/VDD.log: Worstcase IR drop: 1.26e-02 V   Percentage drop: 1.81 %
    build/signoff/top_r8_check/ir/VSS.log: Worstcase IR drop: 1.17e-02 V   Percentage drop: 1.67 %

Its timing improved on ``top_r7`` by chance of placement, not by design: setup -28.8 ps on 9 endpoints (the same CRC
compare), hold -7.5 ps at FF on 45 (ingress inputs of the scanner and column hops), and 14 slew misses, the worst 710
ps on the reserved status bit's net. ``equiv``, ``structure``, ``grid``, ``macros``, ``crossings``, ``placement``,
``size``, ``corners`` and ``parasitics`` passed on it. DRC, the flat checks, the scan shift and the four-state run
were not run on it in this pass.

``top_r9`` and ``top_r10``: the clock and spare fixes
-----------------------------------------------------

On the routed ``top_r8`` the flat clock check put the end stage's gated groups at 612 to 647 ps at SS and the middle
column's stage at 532 ps, and the lane clock pins 324.6 to 339.9 ps after ``core_clk`` against the 290 ps budget. When
the tree was built the end stage's 310-register groups were already 40 to 50 ps after the register target, behind the
shared gate root, the builder's three levels to the gates and three levels of their own, and balancing can only add
delay. The spare flops of the spine's groups between x = 200 and 280 um hung 80 to 90 um from the nearest leaf buffer
of any kind. The flow now gives each clock gate of 200 registers or more a root of its own beside it, places spare
flops only in groups within 24 um of a ``core_clk`` register (79 groups, 8 flops fewer than before), joins them to
that register's leaf, gated or not, repairs the nets of the lanes' reserved status bit with their case lifted before
global routing, and keeps 35 ps of setup margin in repair. The trunk's long nets were put on a non-default rule of
five times the minimum width, the next width that the M4 to M7 width tables allow.

``top_r9`` had these fixes without the wide trunk and a hold margin of 20 ps. After the tree, hold repair put in more
than 3,600 buffers, most of them behind the scan enable of ``u_bridge.u_request_sync.stage1``, whose miss no buffer
changed, so the run was stopped there and hold went back to 10 ps. ``top_r10`` (all fixes, wide trunk) balanced every
group within 13 ps of the target when the tree was built (11 gates on roots of their own), routed globally with no
overflow (698,604 um), met setup with +35.7 ps and hold with +10.0 ps after its repair, and converged to 0 detailed
routing violations in 35.5 minutes on ten threads. Sign-off's timing on it (``--only slack,electrical,clocks``)::

    fail setup/func/SS: -0.043116 ns (at least 0), u_combine/stream_valid$_SDFF_PN0_/QN to u_merge_end/u_stage.out_beat[296]$_DFF_P_/D; 32 of 16272 endpoints miss
    fail hold/func/FF: -0.022081 ns (at least 0), u_combine/u_streams.read_index$_SDFFE_PN0P_/QN to u_combine/busy[4]$_SDFFE_PN0P_/SI; 412 of 16265 endpoints miss
    fail slew/func/SS: 17 pins over; worst place9261/A 0.3671 ns (at most 0.32)

The worst path launches 122 ps later than it captures: the shared root's groups came out at 627 to 667 ps flat at SS,
the gates on roots of their own at 590 to 616 ps. The wide rule did not help. The router drew each wide trunk net in
short steps on M2 and M3 along the spine (``clock_trunk_spine_1_net``: 5.1 kohm and 22.4 fF against 2.0 kohm and 29.2
fF at minimum width on ``top_r8``), so the trunk to the east branch took 319 ps at SS against 269 ps before.

The repair stage on ``top_r10``
------------------------------

The stage (``make top-eco``, now part of ``make top``) read ``top_r10``'s routed extraction at -43.1 ps of setup and
-22.9 ps of hold. Its rebalance found every group but three within 13 ps of or after the target (lane pins at
398.3 ps, target 609.9 ps on the flow's slow corner), so it added one delay buffer; the groups behind the shared gate
root stood 40 to 55 ps after the target, where only a faster path would help. It took the wide rule off the seven
trunk nets, put in 43 slew buffers, met setup by resizing 22 cells (+11.4 ps with its 10 ps margin) and put in 1,234
hold buffers. It then took the wires off all 38,175 signal nets, routed globally again and handed the result to the
flow's detailed routing, which converged to 0 violations. The result is ``top_r10_repair``, which ``make top`` copies
into the top's results. Sign-off's timing on it::

    fail setup/func/SS: -0.047671 ns (at least 0), u_merge_end/g_entry[0].error_q[2]$_DFF_P_/QN to u_merge_end/u_stage.out_beat[52]$_DFF_P_/D; 21 of 16272 endpoints miss, by 0.299 ns in all
    fail hold/func/FF: -0.008395 ns (at least 0), u_combine/u_streams.entries[0][39]$_DFFE_PP_/QN to u_combine/stream_valid$_SDFF_PN0_/D; 8 of 16265 endpoints miss
    fail slew/func/SS: 1 pins over; worst place8829/A 0.3241 ns (at most 0.32)
    fail slew/func/TT: 82.794 ps (at most 60), g_row_end[0].u_lockup.q[2]$_DLATCH_N_/CLK; 2 of 7807 pins over

Hold and slew went from 412 and 17 misses to 8 and 1, and the spare flops' clock slew is gone. Setup is worse: the
routing after the repair moved the clock, whose nets it routed again too. The worst path now launches at 615 ps
behind ``clock_gate_2``, the east column's shared gate root, a BUFx4 that takes 134 ps to drive its long net to the
tree below it, and captures at 508 ps behind a gate on a root of its own. On the estimates of the tree that net was
short; routed, it is the slowest stage of the clock. Three changes follow from it, none made in this pass: the shared
roots as strong as the trunk's buffers, the repair stage keeping the clock nets' wires and routing only the signal
nets again, and the lane pin arrival brought under 290 ps.

The whole sign-off run on ``top_r10_repair`` (``--record``, commit 9dcae96) gave ``SIGNOFF FAIL bzd_top``: 25
checks passed, among them ``drc`` (258 rules, 0 violations on 385 of the die's 1,922 windows), ``lvs``,
``routing`` (626,851 um, 0 violations), ``ir`` (1.81% on VDD, 1.67% on VSS), ``rtl``, ``gatesim``, ``mutants``,
``crossings`` and ``levels`` (247,930 cells at all levels). ``slack``, ``clocks`` and ``electrical`` stayed open on
the rows above, and ``equiv`` failed::

    error registers: 17 of 7789 registers' next states are undecided: spare_g02_flop0, spare_g03_flop0, spare_g03_flop1, spare_g04_flop0, spare_g04_flop1 and 12 more

All 17 are among the 33 spare flops that joined a gated leaf, since the spine holds only gated registers within reach
of their groups. With its data input tied low and its clock gated by a functional enable, such a flop keeps its
power-up state until the gate first opens, which the check cannot decide. The spare flops of ``top_r8``, all on
ungated leaves, passed. The row is pending, and a run of ``equiv`` alone then read it as open.

Own checks on ``top_r10_repair``: SLVT 19.6%, spares 3.33% with 24.3 um of reach (45 spare flops, 4 spine groups
beyond 20 um of a register without one), channels 12.000 and 11.976 um, the scan shift through all 16 chains (54,042
flops, 2,102 s) and the four-state run of the netlist (1,677 s) passed. The flat clock check::

    lane clock pins: earliest 329.2 ps at g_lane[1].u_lane/clock_root/A, latest 372.7 ps at g_lane[2].u_lane/clock_root/A
    FAIL clock_insertion top SS 631.9 ps (limit 595 ps)
    PASS clock_skew top SS 91.9 ps (limit 100 ps)
    FAIL lane_pin_insertion top SS 372.7 ps (limit 290 ps)
    FAIL lane_pin_skew top SS 43.5 ps over 6 lanes (limit 25 ps)

At FF the insertion is 471.1 ps and the skew 95.2 ps, and the lane pins are 40.5 ps apart. Flat timing agrees with
sign-off (setup -47.7 ps at SS, hold -8.4 ps at FF, shift met at both corners).

``top_r11`` and ``top_r12``
---------------------------

Four changes came from ``top_r10_repair`` (commit 63be106). Spare flops go only where an ungated ``core_clk``
register lies within 24 um, and join that register's leaf; ``check_spares.tcl`` now asks the same of every spare
flop, and it fails on ``top_r10_repair`` with 33 of 45 spare flops off an ungated leaf. The register roots of the
trunk are LVT x12f buffers in place of BUFx4. The trunk is drawn at minimum width again. The repair stage keeps the
wires of every clock net whose pins it did not change, and moves any register farther than 40 um from its leaf
driver to the nearest leaf of the same root. ``top_r11`` started from ``top_r10``'s floorplan with these changes and
placed 43 spare flops, all on ungated leaves. At global routing every endpoint met setup by at least 36.7 ps but one::

    m_axis_tvalid (output)               1162.05 1295.19 -133.14 (VIOLATED)

The egress reset's test-mode bypass, an AOI21 that reads the synchronizer's output and ``test_mode``, whose other
loads lie at the west end, was placed 350 um west of the synchronizer, and the path went out and back through 18
wire buffers. On ``top_r10`` the placer had put the same gate beside the synchronizer. Since the stage could not move
it, ``top_r11`` was stopped in detailed routing, and ``place_guides.tcl`` now fixes the gates that the egress
synchronizer drives beside it (commit b5f337b). ``top_r12`` is ``top_r11`` with that fix, from global placement:

==================================  ==============  ==============
Figure at global routing            ``top_r11``     ``top_r12``
==================================  ==============  ==============
setup WNS at SS                     -133.1 ps       +35.2 ps
worst endpoint but m_axis_tvalid    +36.7 ps        +35.2 ps
hold WNS at FF                      +9.4 ps         +9.6 ps
hold buffers, tree and routing      -               2,022 and 1,429
overflow                            0               0
wire                                695,785 um      698,004 um
==================================  ==============  ==============

``top_r12`` routed to 0 violations, with 1,316 spare output pads drawn after detailed routing (4 outputs found no
legal site: ``spare_g01_oai1``, ``spare_g06_buf0``, ``spare_g09_nand3`` and ``spare_g76_oai0``). The timing and equivalence
checks of the sign-off command on it, before the repair stage (``--only timing`` and ``--only equiv``)::

    fail hold/func/FF: -0.014355 ns (at least 0), m_axis_tready to u_merge_end/u_stage.spare_valid$_SDFFE_PP0P_/D; 2 of 16266 endpoints miss
    fail slew/func/SS: 16 pins over; worst place9180/A 0.3715 ns (at most 0.32)
    fail slew/func/TT: 69.895 ps (at most 60), g_lane_scan[4].g_row_next.u_lockup.q[7]$_DLATCH_N_/CLK; 9 of 7808 pins over

Setup passed in every mode and corner, and ``equiv`` passed: every spare flop is on an ungated leaf. The flat clock
check on the same extraction::

    lane clock pins: earliest 334.8 ps at g_lane[3].u_lane/clock_root/A, latest 381.8 ps at g_lane[5].u_lane/clock_root/A
    FAIL clock_insertion top SS 641.0 ps (limit 595 ps)
    FAIL clock_skew top SS 101.8 ps (limit 100 ps)
    FAIL lane_pin_skew top SS 46.9 ps over 6 lanes (limit 25 ps)

At FF the insertion is 480.9 ps and the skew 108.3 ps. The east column's lane pins are the late ones. The east branch
buffer drives its column tap, the delay buffers of the column's shared roots and the gates' own roots beside their
gates, and with the roots now x12f its far loads see 166 ps of slew. On ``top_r8``, with BUFx4 roots and no own
roots, the lane pins stood 15.3 ps apart. ``clock_trunk.tcl`` now hangs each column's register roots on a feed buffer
of their own beside the column tap.


The repair stage on ``top_r12``
-------------------------------

The first round (commit b5f337b) read ``top_r12``'s routed extraction at +4.4 ps of setup and +2.1 ps of hold. It
moved 14 registers to a nearer leaf, balanced the groups to a register target of 562.2 ps (lane pins at 350.6 ps on
the flow's slow corner) with 3 delay buffers, put in 44 slew buffers and 283 hold buffers, and took the wires off
40,138 signal nets while 736 unchanged clock nets kept theirs. The detailed router converged to 0 violations and left
721 of those 736 clock nets as they were. The result, ``top_r12_repair``, at sign-off (``--only timing``)::

    fail setup/func/SS: -0.004344 ns (at least 0), u_merge_end/g_entry[14].error_q[2]$_DFF_P_/QN to u_merge_end/u_stage.out_beat[1]$_DFF_P_/D; 1 of 16273 endpoints miss
    fail slew/func/SS: 28 pins over; worst u_merge_end/_09796_/B1 0.3506 ns (at most 0.32)
    fail slew/func/TT: 88.198 ps (at most 60), g_lane_scan[4].g_row_next.u_lockup.q[0]$_DLATCH_N_/CLK; 18 of 7808 pins over

Hold now passes in every mode and corner. The eight lockup latches beside lane 4's scan input had moved from one
register leaf to another 71 um away, which made their clock slew worse: no register leaf runs within 70 um of them.
Routing after the repair took up to 15 ps of setup and 30 ps of slew at some pins from the repair's own figures.

The same stage on ``top_r10`` with the clock wires kept (``top_r10_keep``, commit 63be106, before the far-leaf moves)
left 703 of 731 kept clock nets as they were and came out at -24.9 ps of setup on the flow's final report, against
-47.7 ps at sign-off when every clock net was routed again (``top_r10_repair``). That layout still had the BUFx4
roots and the gated spare flops, and was not signed off.

Three changes went into a second round on ``top_r12_repair`` (commit 1e231b6): a lockup latch farther than 40 um
from its leaf driver may take a lane tap of the trunk, the repair keeps 20 ps of setup margin, and slew repair keeps
10% in hand. A latch that is transparent while its clock is low, clocked at the lane pin's arrival about 220 ps
before the registers, still holds its data over the high phase and passes it on before the next rising edge, and the
shift mode's timing checks it.



The second round (commit 1a44dad) on ``top_r12_repair`` moved 13 lockup latches, those beside the scan inputs of
lanes 1 and 4, to the middle column's lane tap 24 to 36 um away, added one delay buffer (lane pins at 351.7 ps,
target 563.3 ps), put in 102 slew buffers with its 10% margin, resized 14 cells and put in 63 hold buffers. It took
the wires off 40,454 signal nets, and 750 clock nets kept theirs. Detailed routing converged to 0 violations in 32
minutes, and 1,316 spare outputs got pads (``spare_g06_buf0``, ``spare_g06_oai0``, ``spare_g37_inv1`` and
``spare_g39_xor0`` found no legal site). The result is ``top_r12_repair2``. Sign-off's timing on it
(``--only timing``) passed every item; the worst figures from its reports:

===============  ==============  ==============  ==============
Mode and corner  Setup           Hold            Slew
===============  ==============  ==============  ==============
func SS          +12.1 ps        +27.7 ps        308.7 ps
func TT          +141.1 ps       +17.4 ps        262.1 ps
func FF          +201.3 ps       +1.4 ps         259.7 ps
shift SS         +539.2 ps       +27.7 ps        308.7 ps
===============  ==============  ==============  ==============

=========================  ==================  ==================  ==================
Sign-off item              ``top_r12``         ``top_r12_repair``  ``top_r12_repair2``
=========================  ==================  ==================  ==================
setup                      met                 -4.3 ps, 1          met, +12.1 ps
hold                       -14.4 ps, 2         met                 met, +1.4 ps
slew over 320 ps           16 pins             28 pins             none
clock slew over 60 ps, TT  9 pins              18 pins             none
=========================  ==================  ==================  ==================

``top_r13``: a feed buffer for the column roots
-----------------------------------------------

``top_r13`` is ``top_r12``'s placement with the column feed buffers of commit 1e231b6, from the tree on. The lane clock pins' arrival on the global routes' estimates, on the flow's slow and fast corners
without sign-off's derate:

=========================  ======================  ======================
Lane clock pins            ``top_r12``             ``top_r13``
=========================  ======================  ======================
slow corner                343.4 to 395.6 ps       331.9 to 345.3 ps
fast corner                266.4 to 316.1 ps       255.3 to 268.4 ps
setup at global routing    met (+35.2 ps)          met
hold buffers, tree and     2,022 and 1,429         1,320 and 701
global routing
=========================  ======================  ======================

The east column is no longer late, and the spread fell from 52 ps to 13 ps. ``top_r13`` was then routed to 0
violations (no repair stage). On the flow's own extraction of each routed layout, on the flow's slow corner without
the derate, the lane pins stand at 334.5 to 381.5 ps on ``top_r12`` and 339.1 to 353.1 ps on ``top_r13``: 14 ps
apart against 47 ps, the latest 28 ps earlier. Its final report reads -2.8 ps of setup before any repair.

Repair rounds on ``top_r13``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair stage of the current flow ran on ``top_r13`` three times, each round on the final layout of the one before,
at 10 threads for the first two and 7 for the third. Each round reroutes every signal net and keeps the wires of the
unchanged clock nets. The flow's final report after each round, on the flow's own extraction:

=========================  ==================  ==================  ==================
Figure                     first round         second round        third round
=========================  ==================  ==================  ==================
worst setup                -6.3 ps             -40.6 ps            +8.5 ps
setup endpoints missed     2                   14                  0
hold endpoints missed      1                   0                   0
slew violations            76                  38                  17
=========================  ==================  ==================  ==================

The second round's worst paths all pass the word's select net behind ``u_merge_end/_07480_`` (OR2x6, 28 loads), which
the new routing drew with 111 ps of wire delay and 338 ps of slew at ``place8281/A``. The third round repaired them.
Its layout is ``top_r13_repair3``, and ``make top`` now runs three rounds.

A fourth variant of the third round kept the wires of every signal net whose pins neither changed nor moved and that
has no pin within 2 um of a new, resized or moved cell (32,805 of 39,351 nets, 72 cells changed). Its detailed routing
started from 16,380 violations and stopped 29 minutes in on a pin without an access point
(``g_column[1].u_column/u_stage.out_beat[18]$_DFF_P_/D``, DRT-1231), as routing the changed nets alone did on
``top_r7``, and the option was dropped. A first attempt of it stopped on the same error at a spare output's pad
(``spare_g03_nand1/Y``). The third round's first finish steps stopped on a full disk, and were run again from the
detailed routing's database after old results were removed.


Sign-off of ``top_r12_repair2``
-------------------------------

The whole sign-off run on ``top_r12_repair2`` (``--record``, commit 29b4934) gave ``SIGNOFF PASS bzd_top`` on
29 checks, with ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` not applicable. Among them: ``drc`` (0
violations on 385 of the die's 1,922 windows), ``lvs``, ``routing`` (623,228 um), ``ir`` (1.81% on VDD and 1.67% on
VSS), ``equiv``, ``rtl``, ``gatesim``, ``mutants`` (26 of 30, 18 of 20), ``clocks``, ``electrical`` and ``levels``
(247,930 cells at all levels). Its recorded figures::

    setup_slack_ns=0.012059 hold_slack_ns=0.001359 cell_area_um2=6144.6 wire_length_um=6.2323e+05 power_mw=385.64

Own checks on the same layout and extraction (``make layout-checks``, the scan shift and the four-state run of the
top):

=============================  ===============================  ======
Check                          Figure                           Result
=============================  ===============================  ======
SLVT share                     19.0%                            pass
channels                       12.000 and 11.976 um             pass
spare share and reach          3.33%, 24.2 um                   pass
spare flops on a register      2 of 46 on a leaf of lockup      fail
leaf                           latches alone
flat timing, func              setup +6.5 ps at SS, hold +4.1   pass
                               ps at FF
flat timing, shift             setup +539.2 ps at SS, hold      pass
                               +5.4 ps at FF
flat clock skew                80.7 ps at SS, 87.4 ps at FF     pass
flat clock insertion           633.4 ps at SS, 474.0 ps at FF   fail
lane pin arrival               337.8 to 374.1 ps at SS          fail
lane pins apart                36.4 ps at SS, 35.6 ps at FF     fail
scan shift                     16 chains, 54,043 flops          pass
four-state, top netlist        no unknown output                pass
=============================  ===============================  ======

The lane pins' spread comes from the east column's branch, which also drives the column's register roots; the
column feed buffers of ``top_r13`` address it. The two spare flops were moved by the repair stage's first round, which
no longer moves spare flops. Every negative of ``check_negative.sh`` failed as expected.

Sign-off of ``top_r13_repair3``
-------------------------------

``top_r13_repair3`` replaced ``top_r12_repair2`` as the top's layout. The whole sign-off run on it (``--record``,
commit 4058f6a with the third round's Makefile and records not yet committed, none of them read by the run) gave
``SIGNOFF PASS bzd_top`` on 29 checks, with ``frozen``, ``antenna``, ``rebuilt`` and ``faults`` not applicable:
``drc`` (0 violations on 385 of 1,922 windows), ``lvs``, ``routing`` (622,334 um, 0 of 40,178 nets open), ``ir``
(1.81% on VDD and 1.68% on VSS), ``equiv``, ``rtl``, ``gatesim``, ``mutants`` (26 of 30, 18 of 20), ``slack``,
``clocks``, ``electrical`` and ``levels`` (247,930 cells at all levels). Its recorded figures::

    setup_slack_ns=0.008505 hold_slack_ns=0.00822 cell_area_um2=6058.1 wire_length_um=6.2233e+05 power_mw=385.62

Own checks on the same layout and extraction (``make layout-checks``, the scan shift and the four-state run of the
top):

=============================  ===============================  ======
Check                          Figure                           Result
=============================  ===============================  ======
SLVT share                     19.6%                            pass
channels                       12.000 and 11.976 um             pass
spare share and reach          3.37%, 24.2 um                   pass
spare flops on a register      0 of 46 off an ungated leaf      pass
leaf                           that clocks other flops
flat timing, func              setup +8.5 ps at SS, hold +5.3   pass
                               ps at FF
flat timing, shift             setup +532.7 ps at SS, hold      pass
                               +5.4 ps at FF
flat clock skew                61.5 ps at SS, 57.2 ps at FF     pass
flat clock insertion           608.9 ps at SS, 446.5 ps at FF   fail
lane pin arrival               latest 347.7 ps at SS            fail
lane pins apart                6.1 ps at SS, 6.8 ps at FF       pass
scan shift                     16 chains, 54,043 flops          pass
four-state, top netlist        no unknown output                pass
=============================  ===============================  ======

Report excerpts of the same run. The worst paths of the functional mode (``timing/func/*/setup.rpt`` and
``hold.rpt`` of the sign-off run)::

    SS setup  +8.5 ps    u_merge_end/u_stage.spare_valid -> u_merge_end/u_stage.out_beat[36]
    SS hold   +32.5 ps   g_column[0].u_column/u_stage.out_beat[145] -> ...out_beat[148]
    FF setup  +229.0 ps  g_lane[5].u_lane -> g_row_end[1].u_lockup.q[7]
    FF hold   +8.2 ps    u_merge_end/u_input.out_beat[118] -> u_merge_end/u_stage.spare_beat[118]

The clock arrival at each lane clock pin on the flow's own extraction of ``top_r13_repair3``, slow and fast corners
without the derate, from a probe script on the flow's final database that is not part of the repository (the flat
check above, on sign-off's extraction with the derate, reads 347.7 ps at the latest)::

    lane      0      1      2      3      4      5
    slow    342.2  341.3  347.4  342.1  341.4  347.3 ps
    fast    262.9  260.4  267.0  262.8  260.4  266.9 ps

Global routing of the third round (``5_0_eco.log``), by layer: M2 24.9%, M3 10.8%, M4 26.1%, M5 8.2%, M6 9.5% and
M7 0.04% of the resource used, with no overflow on any layer, 671,452 um of wire.

``runs/top_routed.png`` is this layout's final database drawn by ``scripts/layout_picture.tcl``. The column feed
buffers brought the lane pins within 6.1 ps of each other and the latest 26.4 ps earlier than on
``top_r12_repair2``, and the flat insertion fell from 633.4 ps to 608.9 ps. The spare flops stayed on their register
leaves. Every negative of ``check_negative.sh`` failed as expected.

Open
----

- The lane clock pins and the flat insertion: the trunk reaches the lane pins up to 347.7 ps after ``core_clk`` at SS
  on ``top_r13_repair3``, against 290 ps, after three trunk designs and the column feed buffers, and the flat
  insertion is 608.9 ps against 595 ps. Both stay in ``signoff/pending``.
