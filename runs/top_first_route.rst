Top routed to GDS, first pass
=============================

The top RTL of commit a81483c (lane chains joined in the RTL, reset synchronizers and lane reset flops kept apart) was
taken from synthesis to GDS with six lanes, against the lane's views written from its global-route database, to see
every class of violation. The flow stopped global routing with its overflow left in and detailed routing after four
iterations, on purpose, so the layout is not clean.

Placement
---------

======================================================  ===========================================================
Placement                                               Worst setup slack, ideal clocks, slow corner
======================================================  ===========================================================
spares and chains added                                 -125.7 ps at ``m_axis_tvalid``
egress reset synchronizer fixed beside the egress pins  -252.8 ps at ``m_axis_tvalid``, -143.3 ps at ``s_axis_tready``
equal synchronizers kept apart, each fixed by its pins  -6.1 ps
======================================================  ===========================================================

The second row showed the cause. Synthesis had merged the egress reset synchronizer with the core one, and the three
lane reset flops into one, because they are equal registers, so the flop that was moved fed gates in the middle of
the die. A ``keep`` attribute on each of these registers holds them apart, and each synchronizer is now fixed beside
the ports that it gates before global placement. A region that held the egress stage in the spine's east end made
detailed placement fail on 22 merge cells and was dropped.

The spare script placed 73 groups of one set each and shared 99 sets among them (3.71% of the cells). Chain 15 starts
with the 50 register-domain flops and the lockup latch, and each chain ends with 356 or 357 of the top's core flops.

Clock tree
----------

The tree builder took 19 minutes with timing repair. It ended with setup at -118.3 ps on a clock-gate enable in the
egress stage (47 endpoints, -1.32 ns in all) and hold at -134.4 ps on scan inputs of the scanner's ingress buffer
after 5,975 hold buffers::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

With placement parasitics at the slow corner the lane clock pins arrive 384 to 405 ps after ``core_clk`` and the top's
flops 684 to 935 ps after it, since the tree builder balanced the top's registers against each lane's largest insertion
from its view (318 ps). The path to a lane pin runs through five ``BUFx6f`` SLVT buffers that the tree builder's
clock-net repair put on the long wire from the southwest pin (212 ps), then four levels of the tree. Two trials of the
tree alone from the same placement did not do better:

================================================================  ===========================  ====================
Tree                                                              Lane clock pins              Top flops
================================================================  ===========================  ====================
as built (clock-net repair, stock buffers)                        384 to 405 ps                684 to 935 ps
no clock-net repair, x12f to x24 LVT buffers                      576 to 598 ps                800 to 1,210 ps
trunk of six x24 buffers from the pin into the spine's centre     468 to 504 ps                543 to 1,045 ps
================================================================  ===========================  ====================

Each trunk stage took about 40 ps for 76 um, and the first buffer arrived at 100 ps behind the SDC's driver on the
port. With the lane's own 264 to 344 ps, no tree of these reaches the 595 ps limit.

Routing
-------

Global routing did not clear its overflow in 30 rounds (the first attempt was stopped after an hour). With five rounds
and the clock nets' double spacing removed, it left 5,171 overflowing edges, mostly horizontal on M6 in the spine and
over the lanes between x = 300 and 400 um, where the lanes' output buses converge on the merge::

    M2   31.61%   531
    M4   34.70%   269
    M6   15.73%   4014
    Total 14.47%  5171

Detailed routing had 38,384 violations after its first iteration.

Detailed routing had 38,384 violations after its first iteration and 3,377 after its fifth, where it was stopped.

Sign-off
--------

The whole sign-off run (build/signoff/bzd_top, signoff 1.6d) passed lock, design, bench, coverage, size, placement,
power (404.1 mW, 394.6 of it the memories), parasitics, corners, gate-level simulation, SDC, constraints and
exceptions. It counted 239,913 cells over both levels and a cell area of 5,324 um2 at the top. It failed on:

============  =======================================================================================================
Check         Cause
============  =======================================================================================================
mutants       25 of 30 against 26
equiv         the lane's ``scan_in[7]`` of lane 3, which the flow moves behind the lockup latch
rtl           1,338 registers unmatched or differing, not yet diagnosed
structure     32 unread register-port inputs, now listed with their reason
crossings     the lockup latch into lane 3, now listed
macros        the lane's abstract from global routing, not the routed lane's
grid, ir      1,782 spare supply pins on no net
routing       1,828 shorts and 3,315 router markers left by the stopped routing
drc           50,031 markers: 46,848 in the grid's M8 via arrays, 2,500 over-wide M7 shapes, the rest from routing
lvs           35 shorts, one of them VDD to VSS
slack         setup -203.3 ps and hold -178.7 ps in func; in shift a path from ``core_rst_n`` through the reset
              bypass at -2.72 ns, which the shift constraints now remove by holding both resets inactive
clocks        port-register skew 197 ps, clock slew 137 ps on 114 pins
electrical    slew up to 2.07 ns on 476 pins, with the post-route repair skipped; three ``scan_out`` ports unbuffered
levels        the lane's own run failed, and its RTL has changed since
============  =======================================================================================================

A partial run after the fixes to the configuration and the shift constraints (build/signoff/top_fix and top_fix2)
passed structure, crossings and shift setup. The project's own checks on this layout: the scan shift passed through all
16 chains (3,251 to 3,302 flops each, 35 minutes in Icarus), SLVT is 14.2%, the four channels are 12.0 um, the spares
are 2.79% of the cells after repair with a reach of 25.1 um, 69 of 99 spare flops sit on leaves of their own, and the
flat clock insertion is 961.0 ps at SS and 667.6 ps at FF with 342.0 and 263.0 ps of skew.

Open
----

The spine and the merge's placement have to give the lane buses room, the top's tree has to be built as a trunk with
its own stages and without the SLVT repair buffers, and the lane's insertion has to come down before the 595 ps limit
is in reach. The grid's via arrays between M8 and M9 need a wider cut pitch, and the M7 shapes of the grid's via
stacks over the lanes are wider than the rule allows.
