Runs
====

=========================  ============  ==============  ===========  =========  ==========  ========  ==========  ===========
Run                        RTL           Stage reached   Setup WNS    TNS        Hold WNS    Overflow  DRC         Cell area
=========================  ============  ==============  ===========  =========  ==========  ========  ==========  ===========
lane_first_layout          pre-913332d   global route    +116.9 ps    0          +9.8 ps     0         not routed  6,750 um2
lane_new_outline           4287d74       global route    +53.6 ps     0          +6.9 ps     0         not routed  6,737 um2
top_first_placement        896aa5b       placement       -161.6 ps    -161.6 ps  +4.1 ps     -         not routed  3,479 um2
lane_first_route           4287d74       GDS             +89.6 ps     0          +0.7 ps     0         0           6,986 um2
top_first_route            a81483c       GDS             -203.3 ps    -55.8 ns   -178.7 ps   5,171     50,031      5,324 um2
lane_stock_frozen          f926158       detailed route  +69 ps       0          -           0         killed      -
lane_tree                  f926158       global route    +267 ps      0          -           0         not routed  -
lane_r2                    f926158       GDS             +98.4 ps     0          +2.0 ps     0         0           6,357 um2
lane_r3                    f926158       GDS             +83.2 ps     0          +0.3 ps     0         0           6,383 um2
lane_r4                    f926158       GDS             +101.9 ps    0          +1.3 ps     0         0           6,381 um2
lane_r5                    f926158       GDS             +88.4 ps     0          +0.9 ps     0         0           6,377 um2
lane_r6                    f926158       GDS             +55.1 ps     0          +4.1 ps     0         0           6,398 um2
lane_r7                    f926158       GDS             +75.4 ps     0          +5.3 ps     0         0           6,389 um2
top_merge_a                bb5eb6e       global route    -            -          -78.6 ps    6,678     not routed  -
top_spine_spares           bb5eb6e       clock tree      -94.6 ps     -94.6 ps   -0.05 ps    -         not routed  5,948 um2
top_mirrored               bb5eb6e       global route    -338.8 ps    -          +8.5 ps     0         not routed  -
top_stitch_trial           bb5eb6e       placement       +484.7 ps    -          -           -         not routed  -
top_r1                     bb5eb6e       global route    -727.4 ps    -          +10.0 ps    0         not routed  -
top_r2                     bb5eb6e       global route    -39.6 ps     -          +10.0 ps    14        not routed  -
top_r2b                    bb5eb6e       global route    -            -          -           22        not routed  -
top_r3                     bb5eb6e       global route    -188.2 ps    -          -           0         not routed  -
top_r5                     bb5eb6e       GDS             -60.8 ps     -0.387 ns  -13.8 ps    0         0           5,952 um2
top_r5_repair              bb5eb6e       GDS             -198.5 ps    -0.746 ns  +7.9 ps     -         0           -
top_r7                     bb5eb6e       GDS             -62.5 ps     -1.287 ns  -7.6 ps     0         0           5,932 um2
top_r7_repair              bb5eb6e       detailed route  -            -          -           -         1,574       -
top_r8                     bb5eb6e       GDS             -28.8 ps     -0.112 ns  -7.5 ps     0         0           -
lane_r7p                   f926158       GDS             +75.4 ps     0          +5.3 ps     0         0           6,389 um2
top_r9                     bb5eb6e       clock tree      -            -          -           -         not routed  -
top_r10                    bb5eb6e       GDS             -43.1 ps     -0.579 ns  -22.1 ps    0         0           -
top_r10_repair             bb5eb6e       GDS             -47.7 ps     -0.299 ns  -8.4 ps     -         0           -
top_r10_keep               bb5eb6e       GDS             -24.9 ps     -0.068 ns  -           -         0           -
top_r11                    bb5eb6e       global route    -133.1 ps    -0.133 ns  +9.4 ps     0         killed      -
top_r12                    bb5eb6e       GDS             met          0          -14.4 ps    0         0           -
top_r12_repair             bb5eb6e       GDS             -4.3 ps      -0.004 ns  met         -         0           -
top_r12_repair2            bb5eb6e       GDS             +12.1 ps     0          +1.4 ps     -         0           -
top_r13                    bb5eb6e       GDS             -2.8 ps      -0.003 ns  -           0         0           -
top_r13_repair             bb5eb6e       GDS             -6.3 ps      -0.006 ns  -           -         0           -
top_r13_repair2            bb5eb6e       GDS             -40.6 ps     -          -           -         0           -
top_r13_keep               bb5eb6e       detailed route  -            -          -           -         stopped     -
top_r13_repair3            bb5eb6e       GDS             +8.5 ps      0          +8.2 ps     -         0           -
a1_top_r13                 bb5eb6e+A1    GDS             -697.1 ps    -270.3 ns  +8.5 ps     -         8           6,058 um2
top_r14                    6565a47       GDS             +6.1 ps      0          -0.55 ps    0         0           -
top_r15                    6565a47       GDS             +17.3 ps     0          +4.3 ps     0         0           -
top_r16                    6565a47       GDS             +24.4 ps     0          +7.9 ps     0         0           5,978 um2
a1_top_r16                 6565a47+A1    GDS             +6.7 ps      0          +7.9 ps     -         0           5,978 um2
lane_r8                    5ba646d       GDS             +109.6 ps    0          +0.8 ps     0         0           6,507 um2
a1_lane_r8                 5ba646d+A1    GDS             +109.6 ps    0          +0.8 ps     -         1 short     6,507 um2
a1_lane_r8b                5ba646d+A1    GDS             +109.6 ps    0          +0.8 ps     -         0           6,507 um2
top_r17                    5ba646d       GDS             -1,874 ps    -85.0 ns   +10.0 ps    0         3 faults    6,048 um2
lane_r8v                   5ba646d       GDS             +109.6 ps    0          +0.8 ps     0         0           6,507 um2
a1_lane_r8v                5ba646d+A1    GDS             +109.6 ps    0          +0.8 ps     -         0           6,507 um2
top_r17b                   5ba646d       GDS             +45.7 ps     0          +10.0 ps    0         0           6,048 um2
a1_top_r17b                5ba646d+A1    GDS             +13.6 ps     0          +9.8 ps     -         0           6,048 um2
=========================  ============  ==============  ===========  =========  ==========  ========  ==========  ===========

The runs from the frozen RTL are recorded in ``lane_frozen_route`` (the lane's stock and designed trees, its new
outline, and the sign-off faults that each lane run showed) and ``top_merge_floorplan`` (the top with the
distributed merge, its placement regions, clock trunk and the spine's congestion). Their setup and hold figures are
the flow's own at the stage reached, from placement estimates for the top, except the lane's routed runs, which are
the sign-off command's. ``top_merge_a`` was stopped in its 14th global-routing round; its overflow is the router's at
round 10. ``top_stitch_trial`` is a global placement with the new stitch, whose setup figure is the worst path from a
row-end lockup latch with ideal clocks. ``top_r1`` to ``top_r4`` are recorded in ``top_closure``: their setup figure
is the flow's after global routing (``top_r3``: after 900 rounds of repair, stopped), or after the tree where global
routing failed, and their hold figure the flow's after the tree. ``top_r5`` and ``top_r7`` (``runs/top_closure.rst``) carry sign-off's figures at
its worst corner, ``top_r5_repair`` the flow's final report after the repair stage, ``top_r7_repair`` the router's
count when the stage was stopped. The DRC column of ``top_r5``, ``top_r7`` and ``top_r8`` is the router's count.
``lane_r7p`` is ``lane_r7`` with the spare output pads drawn on its routed database (``runs/a1_eco.rst``), signed
off and recorded. ``top_r9`` was stopped in the hold repair after its tree, ``top_r10`` and ``top_r10_repair`` (the
repair stage on it) carry sign-off's figures at its worst corner, and the DRC column is the router's count.
``top_r10_keep`` is the repair stage on ``top_r10`` with the unchanged clock wires kept, with the flow's final report.
``top_r11`` was stopped in detailed routing; its figures are the flow's after global routing, hold the probe's at FF.
``top_r12`` and ``top_r12_repair`` carry sign-off's figures (``--only timing``), ``top_r12_repair2`` (the second
round of the repair stage) those of its whole recorded sign-off, which passed, and ``top_r13`` the flow's final report
before any repair stage. ``top_r13_repair`` and ``top_r13_repair2`` carry the flow's final report after the first and
second rounds of the repair stage on ``top_r13``, ``top_r13_repair3`` (the third round) its whole recorded sign-off,
and ``top_r13_keep`` (a third round that kept the unchanged signal wires) stopped in detailed routing on DRT-1231.
``a1_top_r13`` is revision A1 made on ``top_r13_repair3`` by ``make a1-top`` at commit a1e2fbd (the A1 patch of the
RTL of bb5eb6e, ``bb5eb6e+A1``), with the figures of its whole recorded sign-off, which failed (``runs/a1_eco.rst``).
``top_r14`` is the top of the RTL with the end stage's turn register, with the spare groups over the end stage and the
trunk of ``top_r13``, and ``top_r15`` the same placement with the fourth trunk (``runs/top_trunk.rst``). Both were run
by the flow's own steps at eight threads from a copy of the scripts, not by ``make top``, and their figures are the
flow's after global routing, for ``top_r14`` the flow's final report (one hold miss, on a spare flop's path), and for
``top_r15`` sign-off's ``slack`` check, which passed (``runs/top_trunk.rst``).
``top_r16`` is the top of the same RTL built by ``make top`` (the flow at eight threads, one round of the repair stage,
and the final ECO stage of commit 5d883e9: the trunk's taper, extraction and Vt swaps), and ``a1_top_r16`` revision
A1 made on it by ``make a1-top``; both carry the figures of their whole recorded sign-off runs (``runs/top_trunk.rst``,
``runs/a1_eco.rst``).
``make signoff`` on a clean checkout of commit 01004a7 built ``lane_r7p`` and ``top_r16`` again with identical
layouts and the same sign-off figures, and ``a1_top_r16`` with an identical netlist, SPEF and top-level GDS; the
lane's A1 came out with other wires on 17 nets and figures that differ in the fourth digit, since its earlier layout
predated the committed ECO wiring, and the A1 top's power moved by 0.001 mW with it (``runs/clean_rebuild.rst``).

Each run of the first full pass that decided something has a record beside this table: ``lane_first_layout`` (the outline is too small for
52%), ``lane_new_outline`` (the resized lane), ``top_first_placement`` (the egress reset gate), ``first_synthesis``
(the lane count), ``lane_first_route`` (the lane to GDS and its sign-off) and ``top_first_route`` (the top to GDS with
its overflow and clock misses). Routed figures are the sign-off command's, at its worst corner.

The RTL column gives the commit whose RTL the run used. ``pre-913332d`` is the lane RTL as it stood before the lane was
first committed; it differs from that commit in the lane partition's port wiring and the front's oversize rule.

``lane_r8``, ``a1_lane_r8`` and ``top_r17`` are the runs of ``make signoff`` at commit 5ba646d, the RTL with the
four-byte RLE1 and the idle fix, recorded in ``four_byte_rle1``; ``a1_lane_r8b`` is A1 made again on ``lane_r8``
with the ECO wiring's overlap check. ``top_r17`` is that run's top after the final ECO stage of commit 1dbfb1e, run
by hand: its setup and hold are its sign-off run's (setup in the shift mode, ``scan_en`` into ``csr_clk`` flops;
-2.0 ps in the functional mode), and its DRC
column counts the sign-off run's faults: one open trunk net, a routing check stopped by a pin without access, and
two V1 spacing markers.
``lane_r8v`` is ``lane_r8`` with one ``VIA12`` slid 18 nm clear of a pin's own V1 (``v1_clear.py``), and
``a1_lane_r8v`` A1 made again on it; ``top_r17b`` is the top's final ECO stage of commit f3c49e8 run again on the
repair round's output, with ``trunk_taper.py`` of commit 268fe11 run again on its result, and ``a1_top_r17b`` A1
made on it. Their setup and hold are their sign-off runs'.

``make signoff`` on a clean clone of commit 83e2094, the RTL with the CRC combine's 16 stream ends, rebuilt the lane
and its A1 with the sign-off figures of ``lane_r8v`` and ``a1_lane_r8v``, so the table has no new lane row; its top
had passed its flow and was in the repair round when this table was last written (``runs/stream_queue.rst``).
