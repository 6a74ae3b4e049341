Top clock trunk on M6 and M7
============================

The scripted trunk of ``top_r13`` reached the lane clock pins 341.3 to 347.4 ps after ``core_clk`` at SS once routed
(``top_r13_repair3``), against the budget of 316 ps that the lane's measured tree leaves. Its nets were routed at
minimum width wherever the router chose, and the wide-rule trunk of ``top_r10`` had been drawn in short M2 and M3
steps. The fourth trunk holds its nets on M6 and M7 under a non-default rule. It was judged on copies of ``top_r13``'s
placed database (``3_place.odb``) through the flow's tree and global routing, and by routing the trunk's nets alone.

Layer range
-----------

OpenROAD has no layer range of its own for a net. The global router applies the clock layer range only to clock nets
that drive no register clock pin, and it counts a lane clock pin as one, so the column taps that drove two lane pins
were routed as leaves on the signal layers. Each lane clock pin now has a buffer of its own just inside the spine,
whose stub to the M5 pin is 1 to 2 um, and ``MIN_CLK_ROUTING_LAYER`` is M6. About 200 other clock nets move to M6 and
M7 with it (the tree's upper levels, the delay chains and the ``csr_clk`` gate nets), and global routing stayed
without overflow. ``detail_route_pre.tcl`` fails the run if no net carries the trunk's rule or if a trunk guide below
M6 holds no pin of its net; it failed on ``top_r13``'s ``5_1_grt.odb`` and on a planted M4 guide.

Rule and repeater spacing
-------------------------

The rule is 0.16 um wide with 0.072 um spacing. Double width (0.064 um) breaks the deck's width rule, and 0.16 um is
the narrowest width above the minimum that both the width table and the deck allow. Sign-off's extraction gives a
0.16 um M7 wire the resistance and capacitance of a 0.032 um one (1,253 against 1,251 ohm and 8.34 against 8.33 fF
per 100 um), so the width buys nothing there, and the flow's own estimate, which divides the resistance by five,
reads about 20 ps early at the lane pins. A spacing of 0.144 um took four tracks a wire and overflowed the spine's
middle row of gcells, where the trunk's buffers stand, and the router began to drop the rule (GRT-0273), so that run
was stopped. With 12.2 ohm per um as extracted, an Elmore estimate of a ``BUFx16f_ASAP7_75t_SL`` stage (22 ps, 297 ohm
out, 2.34 fF in) gives:

===================================  ==============================
Wire                                 delay, stages of 150 to 250 um
===================================  ==============================
minimum spacing, 0.162 fF per um     0.33 ps per um
rule spacing, alone, 0.09 fF per um  about 0.25 ps per um
===================================  ==============================

so the cell and the stage of 165 um are kept.

Results
-------

Arrivals are at the flow's corners without derate. ``work_a`` is the trunk of ``top_r13`` and ``work_c`` the new
hooks unchanged, both from ``top_r13``'s placement.

===========================================  ==========================  ==========================
Figure                                       ``top_r13`` trunk           fourth trunk
===========================================  ==========================  ==========================
lane pins after the tree, SS / FF            280.7-283.3 / 210.1-213.0   286.3-288.8 / 215.9-218.8
register groups after the tree, SS / FF      477.6-518.2 / 326.3-362.6   484.2-530.1 / 333.9-372.6
lane pins at global routing, SS / FF         346.6-355.9 / 269.3-278.9   224.7-227.5 / 147.9-150.6
register groups at global routing, SS / FF   560.0-621.7 / 395.4-449.5   430.0-489.4 / 270.4-322.5
lane pin spread at global routing, SS / FF   9.3 / 9.6 ps                2.8 / 2.8 ps
global routing                               -                           overflow 0, 701,409 um,
                                                                         setup +34.5 ps, hold +9.5 ps
trunk routed and extracted, SS / FF          341.3-347.4 / 260.4-267.0   241.5-249.0 / 180.9-189.1
                                             (``top_r13_repair3``)       (trunk alone)
same, wire capacitance taken 1.5 times       -                           284.3-292.8 / 214.9-223.8
===========================================  ==========================  ==========================

The estimates after the tree take the same wire for every clock net and cannot show the gain. At global routing the
register groups came down with the lane pins by about 130 ps. The figures at global routing for the fourth trunk rest
on the flow's estimate of the wide rule and are early.

The trunk's nets routed alone used 1,346 um of wire, 1,020 um on M6, 283 um on M7 and 41 um on M2 to M5, the pin via
stacks and 16.9 um of M3 on the fold net beside the middle column, and the router went from 18 violations (RECTONLY on
M6 and M7) to 0. Per net, the estimate at the platform's resistance and capacitance (vias left out) beside the routed
extraction:

================  ==============  ===================  ===================  =====================
Net               M6 / M7 (um)    estimate R / C       routed R / C         ``top_r13`` routed
================  ==============  ===================  ===================  =====================
port              4 / 153         1,968 ohm / 23.2     2,149 ohm / 17.0     3,095 ohm / 12.4 (M5)
riser_1           150 / 10        1,915 / 27.9         2,121 / 14.7         2,049 / 25.9
spine_1           150 / 7         1,882 / 27.6         2,066 / 14.4         2,036 / 32.3
split             199 / 8         2,489 / 36.4         2,804 / 19.0         3,355 / 43.5
west, fold, east  100 / 21 to 32  1,604-2,103 / 22-24  1,942-2,393 / 12-13  1,569-2,253 / 19-24
column feeds      47-100 / 2-13   704-1,517 / 9-20     960-1,958 / 5-11     -
lane stubs        M3 to M5, 1.5   -                    94-108 / 0.11        taps 783-3,247 / 4-10
================  ==============  ===================  ===================  =====================

Capacitances are in fF. The routed capacitance has no signal neighbours, so it is low, and the real figure needs the
whole top routed.

Routed top (run ``top_r15``)
----------------------------

Run ``top_r15`` took the placed database of ``top_r14`` (the RTL of commit 6565a47 with the end stage's spare groups)
through the tree, global routing, detailed routing and the final report with the hooks of commit b71e73e, at eight
threads, without a repair round. The router ended with 0 violations, and the flow's final report gave setup +17.3 ps
and no hold miss. ``signoff run --only parasitics,slack,electrical,clocks`` on it, with the lane of ``lane_r7p``::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        33 of 33 items passed
    FAIL  electrical   slew/func/SS: 28 pins over; worst place9299/A 0.3464 ns (at most 0.32)
    FAIL  clocks       slew/func/TT: 82.441 ps (at most 60), g_lane_scan[4].g_row_next.u_lockup.q[6]$_DLATCH_N_/CLK;
                       17 of 7936 pins over
    figures: period_ns=1.176 setup_slack_ns=0.017307 hold_slack_ns=0.004289

The project's flat clock check on that run's netlist and extraction, with the lane's sign-off netlist and
extraction::

    PASS clock_insertion top SS 532.8 ps (limit 595 ps)
    PASS clock_skew top SS 59.6 ps (limit 100 ps)
    PASS lane_pin_insertion top SS 277.2 ps (limit 316 ps)
    PASS lane_pin_skew top SS 2.4 ps over 6 lanes (limit 25 ps)
    PASS clock_insertion top FF 382.4 ps (limit 595 ps)
    PASS clock_skew top FF 53.2 ps (limit 100 ps)
    PASS lane_pin_skew top FF 2.0 ps over 6 lanes (limit 25 ps)

The other own checks on the same run::

    PASS setup_slack top func SS 17.3 ps, 0 violating endpoints
    PASS hold_slack top func SS 19.1 ps, 0 violating endpoints
    PASS setup_slack top func FF 195.7 ps, 0 violating endpoints
    PASS hold_slack top func FF 5.3 ps, 0 violating endpoints
    PASS setup_slack top shift SS 559.5 ps, 0 violating endpoints
    PASS hold_slack top shift FF 5.3 ps, 0 violating endpoints
    PASS slvt_share bzd_top 20.3% (limit 25%)
    PASS channel_width bzd_top 12.000 um widest, 11.976 um narrowest, 4 channels (limit 12 um)
    PASS spare_share bzd_top 3.47% (limit 3% to 4%)
    PASS spare_reach bzd_top 24.5 um at (430.0, 170.2), 0 of 132816 row points beyond (limit 30 um)

The spare flop, clock, scan and tie checks passed as well. Scan shift and the four-state run were not run on it.

With the signal wiring in place the lane pins come 28 ps later than with the trunk routed alone, inside the bound of
1.5 times the capacitance, and 70.5 ps earlier than on ``top_r13_repair3``, so both clock targets are met on this run.
It is not yet signed off. The 28 slew pins at SS are the kind that the repair stage mends. The 17 clock pins over the
clock slew limit at TT are the lockup latches between lane chains, which the tree builder hung on nets of a register
tree whose drivers stood far from them: ``clknet_4_5_0_clock_flop_1_net``, a level-4 ``BUFx24`` driving the eight
latches beside lane 4's scan input and a dummy load, 47 to 78 um away, and leaves whose row-end latches stood up to 90
um from the driver. Read again on the routed database, these nets run on M2 and M3, not on M6 and M7 as first written
here. The latches need a leaf of their own before the run can pass ``clocks`` (``top_r16`` below).

.. image:: top_r15_routed.png
   :width: 500
   :alt: the routed top_r15, six lanes in blue, flops in orange, logic in green, spare cells in red

The picture is drawn by ``scripts/layout_picture.tcl`` from ``top_r15``'s final database. The spare groups of the end
stage stand at the east end of the spine.

Rebuilt by make top (run ``top_r16``)
-------------------------------------

Run ``top_r16`` is ``make -o lane top`` at commit f4eae63 (the lane's layout ``lane_r7p`` kept as built) in a new
build folder: the flow from synthesis at eight threads, then one round of the repair stage at eight threads, 1 h 54
min in all on a machine that ran little else. Its placement equals ``top_r14``'s (the plan inputs and the placed
estimates of A1 came out the same on both). The final ECO stage that commits 4d95c4e to 5d883e9 added to ``make top``
then ran on the round's output (its final report written again from the round's ``6_1_fill.odb``, at commit
5d883e9): the trunk's taper, the extraction in a session of its own, and the Vt swaps, as a clean ``make top`` now
runs them. The database is therefore the one that ``make top`` builds at commit 5d883e9, by these steps in two
sessions; a clean run of ``make signoff`` has not yet shown it.

Lockup leaves. After the tree, ``clock_lockups.tcl`` gave 27 of the 49 lockup latches ten leaf buffers of their own
(the eight latches beside lane 4's scan input on one ``BUFx4`` at (283.8, 169.7) um, and so on). On the routed
extraction before the repair round the latches' clock slew at TT was at most 32.4 ps, against 82.4 ps on
``top_r15`` and the limit of 60 ps.

Flow and repair figures::

    global routing      overflow 0 on every layer; setup +35.3 ps after its repair, 248 hold buffers
    detailed routing    17,585 violations after the first iteration, 0 at the end
    final report        setup +18.4 ps, hold +3.1 ps, 88 pins over the flow's slew limits
    repair round        6 registers moved to a nearer leaf; 93 slew misses mended by 120 buffers; one Vt swap
                        for setup; 175 hold buffers; global routing overflow 0; detailed routing 17,719 to 0
                        violations in 40 minutes at 14.6 GB
    after the round     setup +24.7 ps, hold +7.1 ps (the flow's final report)

Global routing of the repair round, by layer::

    Layer   Resource   Demand    Usage    Overflow
    M2      1174370    288954    24.61%   0
    M3      1493255    159878    10.71%   0
    M4      1155361    299266    25.90%   0
    M5      1114111     89527     8.04%   0
    M6      2103554    185409     8.81%   0
    M7      3497027      1086     0.03%   0

Three partial sign-off runs on earlier forms of the final layout were stopped once a check had failed, and none is
recorded. The first, on the layout after the round, found one net over
the slew limit at SS, ``spine_record[66]``, an RVT ``INVx1`` over 76 um of wire (327.6 ps at ``place9259/A``
against 320 ps). The round's repair had judged it on the wires before the round's own detailed routing. The Vt stage
gave its driver and one other the SLVT cell of the same footprint (``INVx1_ASAP7_75t_R`` and ``BUFx2_ASAP7_75t_L``),
and left two pins at 318.1 and 306.7 ps, within the limit but not its 5% margin, whose drivers are SLVT already.

The trunk's wide wires. The second, after the swaps, failed ``routing`` on
76 ``Metal Spacing`` markers on M6, each between a trunk net and a neighbour: the router had put signal wires on the
track next to the trunk's 0.16 um wires, 0.032 um from their edges, where the LEF's spacing table asks 0.072 um
beside any wire wider than 0.032 um, and the router's own report and its check on the database both showed none.
The extraction reads these layers at the minimum width's resistance whatever the width (12 ohm per um), so the wide
wire gained nothing there. ``flow/bzd_top/trunk_taper.py`` now draws every M6 and M7 path of the trunk nets at the
default width on the same centre lines, with the vias and all other wiring kept, and the stage extracts the layout
again; no trunk shape on M6 or M7 is wider than 0.032 um afterwards. The third, on a form of the stage that
extracted in the session that then wrote the layout, failed ``lvs`` on 12 short M2 wires of the database missing from
the GDS: the extractor had ordered the database's wires, and the DEF written from them lost those wires on the way to
the GDS. The extraction now has a session of its own. The router had kept the tracks under the wide
wire free, so the nearest neighbours now stand 0.096 um clear. The rule stays on the nets, whose spacing global
routing reserves.

Sign-off of ``top_r16``
~~~~~~~~~~~~~~~~~~~~~~~

The whole run of ``signoff/bzd_top.toml`` with ``--record`` on the final database (``-j 7``, 51 minutes beside the
A1 stage and the scan shift) gave ``SIGNOFF PASS bzd_top: 29 passed``, and its figures are in ``runs/signoff.csv``.
Excerpts::

    slack        setup/func/SS +24.4 ps, u_merge_end/u_stage.spare_valid$_SDFFE_PP0P_/QN to
                 u_merge_end/u_stage.out_beat[34]$_DFF_P_/D
                 setup/func/FF +183.8 ps, g_lane[5].u_lane/scan_out[7] to g_row_end[1].u_lockup.q[7]$_DLATCH_N_/D
                 hold/func/FF +7.9 ps, u_scanner/u_ingress.entries[1][1]$_DFFE_PP_/QN to
                 u_scanner/u_ingress.entries[1][3]$_DFFE_PP_/SI
                 setup/shift/SS +568.7 ps
    electrical   slew/func/SS 0 pins over; worst place8320/A 318.1 ps (at most 320)
    clocks       slew/func/TT 42.0 ps (at most 60) at spare_g07_flop1/CLK, 0 of 7936 pins over
    ir           VDD 1.81 %, VSS 1.68 % (at most 2.5)
    routing      6 of 6 passed
    drc          3 of 3 passed, the deck on 385 of the die's 1,922 windows

The project's checks (``make layout-checks``) on the same database and sign-off's netlist and extraction, with the
lane's::

    PASS clock_insertion top SS 537.1 ps (limit 595 ps)
    PASS clock_skew top SS 59.4 ps (limit 100 ps)
    PASS lane_pin_insertion top SS 281.6 ps (limit 316 ps)
    PASS lane_pin_skew top SS 5.3 ps over 6 lanes (limit 25 ps)
    PASS clock_insertion top FF 386.4 ps (limit 595 ps)
    PASS clock_skew top FF 56.3 ps (limit 100 ps)
    PASS lane_pin_skew top FF 5.2 ps over 6 lanes (limit 25 ps)
    PASS setup_slack top func SS 24.4 ps, 0 violating endpoints
    PASS hold_slack top func FF 5.3 ps, 0 violating endpoints
    PASS setup_slack top shift SS 568.7 ps, 0 violating endpoints
    PASS hold_slack top shift FF 5.3 ps, 0 violating endpoints
    PASS slvt_share bzd_top 20.1% (limit 25%)
    PASS channel_width bzd_top 12.000 um widest, 11.976 um narrowest, 4 channels (limit 12 um)
    PASS spare_share bzd_top 3.46% (limit 3% to 4%)
    PASS spare_reach bzd_top 24.5 um at (430.0, 170.2), 0 of 132816 row points beyond (limit 30 um)
    check_negative: every check failed on its bad input

The flat hold figure (5.3 ps at FF) is the lane's own path inside the flat netlist; sign-off times the lane by its
view and gives +7.9 ps at the top. The scan shift (``tests/scan_shift``, 16 chains, 54,171 flops, 31 minutes) and
the four-state run of the top's netlist (27 minutes) passed on the netlist with the two Vt swaps, whose cells and
nets are those of the final database.

The trunk's nets from the routed DEF and sign-off's SS extraction (``scripts/trunk_nets.py``; wire in um, the
resistance the sum of the net's resistors), beside the estimate of the trunk routed alone above::

    net                          M2    M3    M4    M5     M6     M7  vias  C (fF)  R sum (ohm)
    clock_top_0_net             0.1   1.3   4.3   2.4  132.8   13.3    56   19.23       2668.3
    clock_top_1_net             0.4   1.8   1.6   0.5   43.5    1.6    19    7.17        938.1
    clock_top_2_net             0.6   0.8   2.0   1.0   53.6   13.1    51   10.26       1639.8
    clock_trunk_east_net        0.0   0.1   0.1   0.3   98.8   31.3    26   17.53       1939.1
    clock_trunk_fold_net        0.0   0.3   3.3   0.4   96.9   31.4    28   17.09       2012.0
    clock_trunk_port_net        0.0   0.0   0.3   0.0    3.6  152.3    14   17.06       2141.1
    clock_trunk_riser_1_net     0.0   0.3   0.0   0.0  149.1    3.4    14   19.91       2012.8
    clock_trunk_spine_1_net     0.0   0.3   0.0   0.1  149.6    4.6    14   20.61       2034.7
    clock_trunk_split_net       0.0   0.4   0.0   0.1  198.9   11.8    24   27.80       2852.2
    clock_trunk_west_net        0.0   0.2   1.4   0.4   98.5   31.4    28   15.85       1996.0
    PASS trunk_nets 10 nets, 1344.5 um of wire

The routed resistances lie within 10% of the trunk routed alone (2,121 ohm for ``riser_1``, 2,804 for ``split``), and
the capacitances with the signal neighbours in place are up to 46% above that run's (the port net, on M7 away from the
spine, the same).

.. image:: top_r16_routed.png
   :width: 500
   :alt: the routed top_r16, six lanes in blue, flops in orange, logic in green, spare cells in red

The picture is drawn by ``scripts/layout_picture.tcl`` from ``top_r16``'s final database before the taper, which
moved no cell.

Not run
-------

On ``top_r15`` the repair round, DRC, LVS and the whole sign-off run were not run, and the run was made by the flow's own
steps from a copy of the scripts, not by ``make top``. On ``top_r16`` a rebuild by one ``make signoff`` from a clean
checkout, which would show the database reproduced, was not run; nor was the trunk drawn at the default width through
the router (only the taper on the routed layout).
