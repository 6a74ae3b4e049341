Lane from the frozen RTL
========================

The lane RTL of the freeze (commit f926158) was synthesized once and taken to GDS four times, each run fixing what the
one before showed. Every run used eight threads for the flow's steps. Figures are the flow's unless the sign-off
command is named.

Runs
----

``lane_stock_frozen``. The stock tree builder, as in ``lane_first_route``, on the old outline of 190.512 by
133.92 um. The tree took 6,666 hold buffers and global routing left 13,072 um2 of design area (53%) with setup +69 ps.
Detailed routing was killed by the kernel's out-of-memory handler after 24 minutes, while a mutant proof of 9 GB ran
beside it, and was not repeated::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 10% with 15364 violations.
    Command terminated by signal 9

``lane_tree``. The first version of the designed tree (``flow/bzd_lane/clock_tree.tcl``) from the same placement.
Global routing had no overflow and setup was +267 ps, with 3,570 hold buffers instead of 6,666. The utilization
check then read 49.83% against the band of 51.5 to 52.5%, since the hold buffers had made most of the growth that the
outline was sized for. The outline became 187.056 by 131.76 um (24,646 um2 against the goal of 25,700 um2), the
largest on the site and track grids whose macro row still fits and whose utilization lands in the band.

``lane_r2``. The new outline with the same tree, routed clean in 24 minutes (0 violations after the fourth
iteration). Sign-off stopped in every check that reads the netlist: the tree named each net after its buffer, and a
netlist with a wire and a cell of one name is not legal Verilog::

    ERROR: Cannot add cell `\clock_branch_0' because a signal with the same name was already created

The same names made the SPEF reader take node ``clock_leaf_58:77`` for a pin of the cell ``clock_leaf_58``. The tree's
nets now carry a ``_net`` suffix. Grid, IR drop and clocks passed, so the spare supply pins were joined and the slew
leaf of the first route was gone.

``lane_r3``. The second version of the tree (delay stages on early trunks, centres sized) from the same placement,
routed clean in 15 minutes. Every sign-off check passed but one electrical item, besides pending rows that had
nothing left under them::

    fail slew/func/FF: 21 pins over; worst u_mid/u_mtf.u_pack/mem_we$_SDFF_PP0_/SE 0.3312 ns (at most 0.32)

The 21 pins hang on two long scan-enable wires whose drivers switch in 18 ps. The wire reads 309 ps at SS, where the
flow repairs against the kit's 320 ps, and 331 ps at FF in sign-off's extraction. The flow now repairs slew to
280 ps (``flow/bzd_lane/flow.sdc``).

``lane_r4``. The same with the slew repair, from synthesis's netlist again, since the flow's SDC is copied at
synthesis. Sign-off found the slew worse, 46 to 59 scan-enable pins at up to 506 ps on a net of 56 loads::

    fail slew/func/FF: 59 pins over; worst spare_g18_flop5/SE 0.5059 ns (at most 0.32)

The net read 605 ps already at global route. The flow timed scan_en against the functional period, since it leaves
scan_en free for hold repair, and setup repair after global routing took out the four buffers that the slew repair had
just put in (``RSZ-0059 Removed 4 buffers``). The flow now leaves scan_en's setup to the shift mode
(``set_false_path -setup -from scan_en`` in the flow's SDC only; sign-off times it at 10 ns).

``lane_r5``. The same with scan_en's setup left out of the flow. Detailed routing converged to 0 violations. Sign-off
passed 27 checks, electrical among them, and failed one::

    fail drop/VSS: 0.588 % (at most 0.5), 4.12 mV at clock_branch_0 (43.308, 41.04)

VDD read 0.46%. ``lane_r3`` had read 0.45% on VSS on the same grid, so the drop sits at the limit and moves with
placement. The worst points are x24 clock buffers, which switch every cycle, on M1 and M2 rails that run up to
2.7 um from a via to the M5 straps at their 5.4 um pitch. A denser strap pitch is the fix that the next build takes;
it moves the lane's pins, which keep clear of the straps, so it was not built in this pass.

``lane_r6`` and ``lane_r7``. Both start from lane_r5's placement. In ``lane_r6`` each buffer and gate of the tree was
to be centred on its nearest VDD and VSS strap pair, but every candidate for ``clock_branch_0`` was refused by a
keep-out 0.2 um wider than the memories' row halos, and the drop stayed where it was (0.590% on VSS). The buffer stood
in a 10 um channel between two pointer-memory banks, at the east end of a row segment whose only VSS strap is 4 um to
the west; the next strap falls 0.3 um past the row's end. In ``lane_r7`` the keep-out equals the 2 um row halo, and
the tree script reports no buffer or gate left off the straps::

    clock tree: 0 buffers and gates off the straps:

``lane_r7`` passed sign-off on every check (``SIGNOFF PASS bzd_lane: 28 passed``), and its row in ``signoff.csv`` was
written by ``--record``.

===========================  ======================  ======================
Figure                       lane_r5                 lane_r7
===========================  ======================  ======================
static drop, VSS             0.588%                  0.30%
setup, func (sign-off)       +88.4 ps                +75.4 ps
hold (sign-off)              +0.9 ps                 +5.3 ps
clock, latest at SS          255.9 ps                269.1 ps
clock spread at SS / FF      43.8 / 35.7 ps          46.4 / 40.8 ps
utilization (own check)      51.69%                  51.75%
SLVT share                   18.2%                   18.1%
power at the sign-off corner 63.4 mW                 63.4 mW
===========================  ======================  ======================

The buffers moved by up to half a strap pitch, and up to 4 um in the channels, from the centroids that the tree is
computed from, which added 13 ps to the latest sink and 3 to 5 ps to the spread. Both stay within the lane's 295 ps
and 65 ps. The clock figures are the project's own check (``scripts/clock_tree.tcl``, lane scope) on the sign-off
netlist and SPEF of each run.

Figures
-------

==============================  ====================  ====================  ====================  ====================
Figure                          lane_tree (GRT)       lane_r2 (GRT)         lane_r3 (sign-off)    lane_r5 (sign-off)
==============================  ====================  ====================  ====================  ====================
outline                         190.512 x 133.92      187.056 x 131.76      187.056 x 131.76      187.056 x 131.76
utilization (own check)         49.83%                51.61%                51.72%                51.69%
hold buffers, tree and GRT      3,570 + 437           1,530 + 465           3,923 + 548           -
setup, func                     flow +267 ps          +98.4 ps (sign-off)   +83.2 ps              +88.4 ps
hold                            -                     +2.0 ps (sign-off)    +0.3 ps               +0.9 ps
clock, late at SS               -                     226.2 to 276.5 ps     204.5 to 248.6 ps     212.1 to 255.9 ps
clock, late at FF               -                     139.9 to 185.4 ps     126.9 to 159.3 ps     132.5 to 168.2 ps
detailed routing                -                     24 min, 0             15 min, 0             0 violations
==============================  ====================  ====================  ====================  ====================

The clock figures at global route come from placement-style estimates of the routed wires and read about 25 ps high
against the routed lane. The routed figures are the project's own insertion check on the sign-off netlist and SPEF
(``scripts/clock_tree.tcl``, lane scope: at most 295 ps and a spread of 65 ps). In ``lane_r3`` the spread was 44.0 ps
at SS and 32.4 ps at FF, and the worst clock-pin slew at TT was within the 60 ps that sign-off's clocks check holds.
SLVT was 18.2% of the cells, spares 3.40% with a reach of 22.3 um and all 168 spare flops on register leaves, and the
sign-off power 63.5 mW.
