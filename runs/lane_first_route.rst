Lane routed to GDS
==================

The lane RTL of commit 4287d74, synthesized at that commit, was taken from global placement to GDS on the resized
outline with the flow of commit a81483c: spare groups and scan stitching after global placement, the clock tree, global
and detailed routing, fill and the final report, at eight threads. The sign-off command then ran every check on it.

Spares and chains
-----------------

The spare script covered the rows with 30 groups at a reach of 24 um and shared 84 sets over them (1,428 cells,
216.8 um2, 3.68% of the placed cells). With the 168 spare flops the eight chains hold 965 flops each.

Clock tree
----------

Three trees were built from the same placement and measured with placement parasitics at the slow corner, with the
SDC's driver on the clock port:

=================================================  ===============  =============  =======  ============
Tree                                               Flops (ps)       Memories (ps)  Skew     Hold buffers
=================================================  ===============  =============  =======  ============
stock arguments                                    327 to 414       362 to 419     93 ps    6,085
x12f, x16f and x24 LVT buffers, 16-sink clusters   311 to 398       358 to 408     98 ps    5,916
as above, no tree under gated nets of 12 sinks     277 to 399       326 to 383     122 ps   7,566
=================================================  ===============  =============  =======  ============

The second was kept. Leaving small gated nets on their clock gate made the gated flops early instead of late, and
raised both skew and hold repair, so the gated branches are not what makes the lane's clock slow: the tree's own depth
is, five buffer levels to 7,700 sinks over 190 by 134 um.

Routing
-------

Global routing had no overflow (M2 33.8%, M3 28.0%, M4 18.7%), and setup was +0.43 ps after its repair, with 444 more
hold buffers. Detailed routing took 72 minutes and converged::

    [INFO DRT-0199]   Number of violations = 14637.    (iteration 0)
    [INFO DRT-0199]   Number of violations = 1734.     (iteration 1)
    [INFO DRT-0199]   Number of violations = 1226.     (iteration 2)
    [INFO DRT-0199]   Number of violations = 0.

Wire length was 271,879 um with 479,817 vias. The flow's final report gave a worst setup slack of +23.4 ps and a
minimum period of 1,152.6 ps.

Sign-off
--------

The whole sign-off run (build/signoff/bzd_lane, signoff 1.6d) passed placement, macros, routing, antenna, DRC, LVS,
equivalence with the synthesized netlist, the gate-level bench, crossings, power, parasitics, corners and slack. Its
figures: cell area 6,985.5 um2, utilization 52.38%, power 65.8 mW, setup slack +89.6 ps and hold slack +0.7 ps over
33,378 endpoints. It failed on:

============  =======================================================================================================
Check         Cause
============  =======================================================================================================
rtl           2,226 of 7,593 registers not matched to the RTL by name and 2 that differ; not yet diagnosed
structure     the reserved ``stat_[3]`` and the unread ``test_mode``, now listed with their reasons
grid, ir      2,520 supply pins of spare cells on no net, since the spares were added after the grid was connected
clocks        107 ps of clock slew at TT on one leaf that took two memory clock pins and spare flops
electrical    eight ``scan_out`` ports driven straight from a flop, since the stitch met no port buffer there
record        no recorded run
============  =======================================================================================================

The spare script now connects its cells' supplies, the stitch now adds a buffer where the port has none, and spare
flops now join register leaves after the tree as the memories do (in a trial tree from the rerun's placement all 168
land on shared leaves). The first two fixes are in a rerun of the same lane from global placement. The project's own
checks on this run: SLVT 16.5%, utilization 52.38%, spares 3.10% with a reach of 22.1 um, 39 spare flops on leaves of
their own, lane clock 264.0 to 343.6 ps at SS and 160.7 to 221.5 ps at FF, flat lane timing met in both modes, and the
scan shift through all eight chains passed. The four-state simulation of the netlist failed, which is recorded in
``signoff/pending``.
