Top, first placement
====================

The top at six lanes was taken through synthesis, floorplan, tapcell, power grid, global placement, resizing and
detailed placement on the 606.96 by 303.48 um outline, with the committed functional SDC, at four threads. The six
lanes are fixed macros from views of the placed lane (``VIEW_STAGE=3_place``), so every figure here is an estimate,
resting also on the typical-only macro views inside the lane. Timing is read at placement with ideal clocks, before
any timing repair, with ``placed_report.tcl``. The clock tree and routing were not run.

==============================  ==================  =============================================================
Figure                          Value               Note
==============================  ==================  =============================================================
setup WNS, slow corner          -161.6 ps           one failing endpoint, ``m_axis_tvalid``
setup TNS, slow corner          -161.6 ps
hold WNS                        +4.1 ps             ideal clocks
cells                           24,448              3,479 um2, with 9,648 taps and 6 lanes beside them
buffers                         3,566               cells on a BUF master, most inserted by placement repair
ties                            77                  70 TIELO and 7 TIEHI
flops and clock gates           5,659 and 32
SLVT share                      21.4%
spine utilization               23.4%               3,357 um2 of cells and taps on 14,370 um2 (23.76 um by the
                                                    core width)
channels                        36 cells            3,968 taps, 120 um2 in all
margins                         1,339 cells         scanner inputs by the west pins, egress cells by the east
                                                    pins, the register bridge by the south pins
==============================  ==================  =============================================================

The five worst setup endpoints at the slow corner::

    m_axis_tvalid (output)                           551.00  712.56 -161.56 (VIOLATED)
    u_merge/u_stage.out_beat[102]$_DFF_P_/D         1118.20 1111.38    6.82 (MET)
    u_merge/u_stage.spare_beat[102]$_DFF_P_/D       1119.78 1109.91    9.88 (MET)
    u_merge/u_stage.out_beat[183]$_DFF_P_/D         1133.36 1118.54   14.82 (MET)
    u_merge/u_stage.out_beat[100]$_DFF_P_/D         1118.23 1102.13   16.10 (MET)

The placer keeps the logic in the spine, with each lane's merge stage under its pins, and leaves the channels to
their taps, so they need no blockage. Global placement took 391 s, resizing 58 s and detailed placement 58 s, and
the floorplan 78 s after a synthesis of 91 s. The placed picture is ``top_placed.png``.

Failing endpoint. ``m_axis_tvalid`` is the merge's valid gated with the synchronized core reset, and the reset
synchronizer stands by ``core_rst_n`` at the southwest corner (its second stage at x = 101.5 um, y = 2.2 um), while
the pin is at x = 607 um, y = 211.6 um. The path is three gates joined by about 715 um of buffered wire, 712 ps
against the 551 ps that the 590 ps output budget leaves. ``repair_timing -setup``, in a session that read
the placed database and wrote nothing back, brought it only to -54.0 ps (``RSZ-0062 Unable to repair all setup
violations``), so the repair after the clock tree is unlikely to close it. It needs a copy of the core reset that is released at the east end, for example a
synchronizer of its own by the egress pins, which asserts at once as the interface requires. That is an RTL change
and was not made here.

Congestion. In every run the routability mode of global placement ended with ``GPL-0089 Routability finished.
Reverting to minimal observed routing congestion, could not reach target.`` A bounding-box estimate of wire demand
against the M2 to M7 tracks (M6 and M7 over the lanes), made for this record, puts the spine at 52% on average with
three 5 um tiles above 100%, all in the spine between lanes 1 and 4 at x = 335 to 390 um. The demand is the output
buses running along the spine to the merge, not the cells, so a lower density does not relieve it:

=============================  =========  ================  ================  ==============  ============
Run                            Density    Side pins         Best weighted     Top 0.5%        Setup WNS
                                                            congestion
=============================  =========  ================  ================  ==============  ============
first                          60%        0.4 um on edge    1.078             1.118           -212.0 ps
lower density                  45%        0.4 um on edge    1.104             1.147           stopped
pins along tracks (kept)       60%        0.4 um into die   1.054             1.092           -161.6 ps
=============================  =========  ================  ================  ==============  ============

The first run also showed that the side pins were 0.4 um long along the edge, which made the pin placer step them
7 tracks apart. The egress therefore spanned y = 92 to 233 um against the planned 92 to 212 um, and the ingress and
test groups stretched alike. ``pins.tcl`` now turns the side pins 0.4 um into the die, and the egress spans 91.9 to
211.6 um. The run at 45% was stopped after global placement. Whether the spine routes is only known from global
routing, which was not run.

Also seen: resizing reports ``RSZ-0020 found 2 floating nets`` in every run, and a search of the placed database
found no net with loads and no driver, so the two nets are not yet identified.

Not checked in this run: the clock tree and its insertion delay, global and detailed routing, hold with a built
tree, the shift mode, scan (the top's flops are not yet swapped or stitched into its 16 chains), spare cells, IR
drop, and the sign-off early checks on the placed top.

Fix. The failing endpoint is ``m_axis_tvalid``, which is gated by the core reset synchronizer's output at the clock
corner, about 715 um away. The top now has a second core reset synchronizer beside the egress pins for that gate
and for the egress stage's ready (commit after 896aa5b); placement has not been rerun with it.
