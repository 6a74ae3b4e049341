Lane, first layout at 151 by 145 um
===================================

The lane RTL as it stood before the front's decoded-write change and the six-lane decision was taken through
synthesis, floorplan, placement, the clock tree and global routing on the planned outline of 151.2 by 145.1 um, with
the committed functional SDC (5% OCV, 10% derate on the macros, 35 ps setup uncertainty, ``scan_en`` at 0), at the
slow corner and four threads. Detailed routing was started and stopped.

==================  ===============  ==========  ==========  ============  =========  ===========  ==========
Stage               Cells            Cell area   Util.       Setup WNS     TNS        Hold WNS     Overflow
==================  ===============  ==========  ==========  ============  =========  ===========  ==========
synthesis           39,702 + 13 m.   5,075 um2   -           -             -          -            -
placement           38,482           5,633 um2   54.7%       +112.2 ps     0          ideal clock  -
clock tree          46,208           6,708 um2   59.7%       +89.1 ps      0          +9.7 ps      -
global route        46,712           6,750 um2   59.9%       +116.9 ps     0          +9.8 ps      0
detailed route      stopped                                                                        14,473 DRC
==================  ===============  ==========  ==========  ============  =========  ===========  ==========

The worst setup endpoints after placement were all on the pointer chase's address fan-out to the next-pointer banks,
the risk that the plan names::

    u_back/u_ptrmem.g_bank[7].u_ram/u_macro/addr_in[0]   1091.00  978.85  112.15 (MET)
    u_back/u_ptrmem.g_bank[6].u_ram/u_macro/addr_in[0]   1091.00  977.22  113.78 (MET)
    u_back/u_ptrmem.g_bank[7].u_ram/u_macro/ce_in        1091.00  976.51  114.49 (MET)

Global routing used M2 at 38.8%, M3 at 34.2%, M4 at 19.5% and M5 at 5.6%, with 339,016 um of wire. The 7,447 scan
flops were stitched into 8 chains of 930 or 931, and SLVT cells were 21.1% of cells after placement and 17.9% after
the clock tree.

Diagnosis. Timing is not the problem: the lane meets the 5% bar at placement with 112 ps to spare. Area is. The flow's
synthesis gives 5,075 um2 of cells against the planned 4,500, and the cells grow by 33% to global routing (scan,
clock tree, hold buffers), against the planned 16%. The lane therefore ends near 60% utilized, and detailed routing
on M2 did not converge (after its first iteration 14,473 violations, mostly M2 end-of-line keep-out and shorts, in 24
minutes and 15 GB).

Two further findings: gated flops arrive up to about 190 ps after ungated ones, about 225 ps of skew inside the lane,
which drives 3,900 to 9,400 hold endpoints, and the lane's insertion delay spreads from 163 to 388 ps against its
250 ps budget. Both are for the clock-tree work that follows.

Fix. The outline is resized from the measured area and growth to about 24,800 um2 of core (about 189 by 133 um with
the six-lane top of the same run of decisions), see the specification's floorplan section. The clock-gate skew and
insertion delay are open.

Not checked in this run: the shift mode, the fast corner's hold after routing, IR drop, and any routed figure.
