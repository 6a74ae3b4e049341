Revision A1 on the A0 layouts
=============================

Revision A1 is made on each level's A0 routed database by ``make a1-lane`` and ``make a1-top`` (``eco/eco.mk``). The
patched RTL in ``build/a1`` is synthesized with the level's own flow configuration as ``FLOW_VARIANT`` a1.
``eco/spare_patch.py`` then simulates the A0 layout's netlist and the A1 netlist on 8,192 random vectors, with every
register, hardened block output and input port a variable shared by name, and compares them at every register input,
clock gate enable, output port and block input. A point that differs is fixed by giving one A0 net the function of an
A1 net, chosen in rounds as the net whose change fixes the most points and keeps every other point it reaches. A new
register of A1 takes the free spare flop nearest its inputs. The new functions are cut out of the A1 netlist where
they meet nets that A0 already has, mapped by ABC onto the spare gate kinds of the level, and placed on the nearest
free spares. ``eco/eco_route.tcl`` applies the plan to a copy of the A0 database, routes, and the flow's final report
and GDS steps follow.

Lane
----

The lane differs from A0 at one point, ``stat_[3]``, and has one new register, ``u_ctl/origin_seen``. On the A0 lane
of run ``lane_r7`` the plan that the layout below was built from gave::

    points: 9231 in the base, 1 differ; new registers: u_ctl/origin_seen
    register u_ctl/origin_seen takes spare flop spare_g01_flop4, 12.9 um from its inputs
    change: base net 555 (driven by u_ctl/_3657__113) takes the revision's net 536, 1 new cells, fixing 4026 wrong vectors
    cone: 5 cells of the revision, 8 leaves, 0 old values, 2 roots
    spares: 1 AOI22x1, 2 INVx4, 2 NAND2x2, 2 NOR2x2, 1 flops
    longest new wire: 28.7 um at spare_g01_aoi2/A2
    patched: 9064 points, proved equivalent

All eight cells are in spare group ``spare_g01``, beside the lane's control unit. The tie cell that held ``stat_[3]``
low lets go of the port, and ``spare_g01_inv4`` drives it from the spare flop's inverted output. The flop keeps its
clock leaf and its place in the scan chain. Its data input comes from the sticky set and clear logic of the four
other gates, which read the error code register ``u_ctl/error[0]``, the retimed clear ``ctl_clear_q`` and two nets
that A0 already had for the record issue and the reset. The tie cell keeps a net of its own (``eco_a1_open_1``),
since a cell with no connection at all is lost from the written netlist.

Routing
~~~~~~~

The plan touches 17 nets: the six new nets of the patch, ``stat_[3]``, the spare flop's output, two tie nets of
``spare_g01`` that lose inputs, and seven A0 nets that gain a load. Only these are routed, and only from V1 up.
Routing them in the routed database stopped on pin access for a net that the change does not touch::

    [ERROR DRT-1231] Pin u_mid/u_mtf.u_list/g_entry\[32\].value\[4\]$_DFF_P_/SE does not have access point

``eco_route.tcl`` therefore applies the plan, writes the patched database, and hands the routing to
``eco/eco_wires.py``, which works in a scratch copy and splices the result back:

1. Each pin of a touched net keeps the ``VIA12`` that A0 has on it, whichever touched net it belonged to (112 vias).
   A pin without one, which is each of the seven spare outputs, gets a new ``VIA12`` on an M2 track whose M1
   enclosure lies wholly on the pin's vertical M1 strip, clear of the spacing, end-of-line and corner rules of the
   nearby shapes. The ten pins of ``SDFHx1`` flops carry their own V1 and M2 and are reached on M2.
2. The A0 via of the tie cell's output, which leaves ``stat_[3]``, stays where it is on ``eco_a1_open_1`` with a
   22 nm M2 stub for the minimum area. Its M1 enclosure reaches 4 nm past the pin, so taking it off would change M1.
3. In the scratch copy every other net within 20 um of a touched pin is fixed wiring with no pins (from the patched
   database's DEF, since the path iterator leaves out patch rectangles), and each touched net ends on a terminal
   over the cut of each of its vias. The router then accesses no M1 pin at all and draws no ``VIA12``. Special
   wiring served as well for the routing, but the router checks no corner spacing against it, and sign-off then
   found 12 corner spacing and minimum area violations.
4. Global and detailed routing of the 17 nets converged to 0 violations in six iterations (127 after the first).
   The M2 pads of the vias then join the wiring, and a second detailed routing in a new session (the router keeps
   its first reading of a database) repairs the three violations that the pads bring. It took two pads of
   ``stat_[3]`` off again, at (88.893, 109.161) and (91.827, 108.387), where the pad alone breaks a rule. The
   second, the new via on ``spare_g01_inv4/Y``, lies 17 nm across and 18 nm up from the corner of a patch of
   ``u_mid/u_mtf.u_list/_01365_`` (corner spacing 20 nm), and every other track over that pin is taken or meets
   the same corner. It gets an M2 cap to x 91.863 um, past the corner. The first has no such conflict at sign-off
   and stays as it is.
5. The wiring of the touched nets, read from the scratch copy's DEF, replaces theirs in the patched database, with
   the vias of step 1 and 2. A check of the result finds no open pin on a touched net, no ``VIA12`` of A0 removed,
   and the seven new ones inside their pins' M1.

On three threads the two routing sessions took 13 and 8 minutes, and each peaked at 8.0 GB: the held wiring
(28,695 nets) covers most of the lane, since ``_0414_`` has pins across it. Every other net's DEF wiring is
identical to A0's: 11 nets of A0 differ, all touched, and 7 are new (six of the patch and ``eco_a1_open_1``).

Results
~~~~~~~

Sign-off ran on the copy in ``build/h_a1m`` (``-D a1=build/h_a1m/a1``), whose ``[frozen]`` start is the A0 lane of
``lane_r7``. The whole run, drc aside, ran on the database before the cap of step 4, and the layout, timing and
logic checks ran again on the capped one. The netlist of both is the same file, so the bench, coverage, mutants,
gatesim and rtl results hold for both.

===============================  ==================  ==================
Figure                           A0 (``lane_r7``)    A1
===============================  ==================  ==================
setup slack, worst corner        +75.4 ps            +75.4 ps
hold slack, worst corner         +5.3 ps             +5.3 ps
wire length                      262,115 um          262,247 um
vias                             455,846             456,030
power (workload)                 63.434 mW           63.434 mW
static drop on VSS               0.304 %             0.304 %
nets rerouted                    -                   18
===============================  ==================  ==================

Passed: ``equiv`` (the spare flop is matched to ``origin_seen``), ``rtl`` (1 of 23,891 points rests on random
cycles, ``u_front.u_header.in_use[2]``), ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``size``,
``structure``, ``crossings``, ``placement``, ``macros``, ``grid``, ``routing``, ``lvs``, ``power``, ``ir``, every
timing check, the goals on cells (0 added, removed, resized and moved) and ``frozen`` for ports, pins, outline,
placement, base layers and the clock tree. ``drc`` ran last, on the capped database: 258 rules and 0 violations in
the 54 of the die's 266 windows that the check draws, and the GDS holds every wire and via of the database. Before
the cap, ``routing`` failed on that one corner::

    Corner Spacing/M2: stat_[3] and u_mid/u_mtf.u_list/_01365_ at 91.850 108.369 um

Failed:

- ``frozen`` layer M1, on the seven new vias, each of which lies wholly on the M1 of its pin::

      fail layer/M1: 7 changes: eco_a1_0 (VIA12 new at 90.207 106.029), eco_a1_2 (VIA12 new at 89.613 109.233),
      eco_a1_3 (VIA12 new at 88.425 110.547), eco_a1_4 (VIA12 new at 87.993 108.657), eco_a1_5 (VIA12 new at
      88.965 109.233) and 2 more

  The other two are ``eco_a1_6`` at (87.345, 108.963) and ``stat_[3]`` at (91.827, 108.387). The check counts a
  ``VIA12`` as a change of M1 wherever its enclosure lies.
- The layer XOR against the A0 GDS, on the shape count of M1 alone. The XOR itself is empty on every layer below
  V1::

      M1           19/0           813913       813920        0        0
      FAIL M1 (19/0): 0 XOR shapes, 0 texts differ
      XOR FAIL: 1 of 20 layers below V1 differ

  The seven added shapes are the M1 enclosures of the new vias, which the kit's via cell draws on M1 and which lie
  inside the pins' M1, so the M1 mask is that of A0.
- ``record``, since ``runs/signoff.csv`` has no row for ``bzd_lane_a1``.

Top
---

The top's patch is made on the routed database of top run ``r5`` (``6_final.odb``), against the A1 top synthesized
with the A1 lane's views. Of 8,942 points, 635 differ, every one in the end stage ``u_merge_end``: the 610 bits of
the egress word in both registers of ``u_stage``, the 16 ``entry_last`` registers, the valid flops and clock gate
enables of ``u_input`` and ``u_stage``, and ``accepted_kind[0]``.

The general search gives one A0 net the function of one A1 net at a time. The A1 change replaces whole terms of the
end stage (the word's select, when the head moves, when a last beat is marked), and A0 spreads each term over many
gate inputs, some of which must keep the old term. On the placed database of run ``r2`` the search needed 296
changes and 354 spare gates in 56 groups, and its result still differed on fresh vectors. ``eco/a1_select.py``
therefore states these terms as values over A0's registers, and ``spare_patch.py --select`` moves them before the
search runs:

========  =================================  ====================================  ======  ====
Change    A0 term                            A1 term                               Points  Pins
========  =================================  ====================================  ======  ====
head      data select (ready, no request),   ready, no format pick, and no last    4       2
          and the data grant                 beat at the head while no entry
                                             requests
last      data grant                         a valid head                          16      4
stage     a valid head, and the data grant   the same without a last beat at the   4       2
                                             head
select    no entry requests a status beat    the picked entry has no format error  610     74
========  =================================  ====================================  ======  ====

A status pick implies a request, so the word's select in A1 is A0's with the second term in place of the first. The
step finds every A0 net whose value on the drawn vectors is the old term or its inverse, and gives it the new term
in simulation. Each named register that the old term reaches must then be right, and every other point keeps the
old term. A net that reaches both kinds of point is cut at its loads. Where most loads of such a net want the new
term, the net itself takes it through the inputs of its driver and its other loads move to a copy of the old term,
so the A0 buffer trees keep driving the wide selects. The new terms are built from A0 nets found by value
(``u_merge_end/_08558_`` is the picked entry's format error), and copies of A0 cells stand in the revision, where
the cone and ABC's mapping onto the spare kinds take them as before. The remaining point, ``accepted_kind[0]``,
goes to the search. Nothing refers to a buffer by name, so the step runs unchanged on another A0 of the same
synthesis. On ``r5``::

    points: 8942 in the base, 635 differ; new registers: none
    head: 219 base nets of the old term, 4 points, 0 nets turned, 2 pins moved to 1 nets
    last: 8 base nets of the old term, 16 points, 0 nets turned, 4 pins moved to 2 nets
    stage: 12 base nets of the old term, 4 points, 0 nets turned, 2 pins moved to 2 nets
    select: 70 base nets of the old term, 610 points, 8 nets turned, 74 pins moved to 9 nets
    change: data pin of register u_merge_end/accepted_kind[0] takes the revision's net 22044, 1 new cells, ...
    cone: 18 cells of the revision, 22 leaves, 0 old values, 15 roots
    spares: 10 INVx4, 9 NAND2x2, 2 NOR2x2, 0 flops
    groups: spare_g02 1, spare_g09 4, spare_g11 5, spare_g67 1, spare_g74 4, spare_g76 5, spare_g77 1
    longest new wire: 95.8 um at spare_g11_inv1/Y
    patched: 8889 points, 0 differ on new vectors
    patched: 8889 points, proved equivalent

The select turns ``_07480_`` (not a status grant, OR2x6 with 33 loads), ``_10731_`` (the data select) and
``_10772_``, ``_08906_`` and four buffers behind them. The 24 per-bit loads of ``_07474_`` (no request) and the
inputs of the turned drivers move to the inverse of ``_08558_``, 21 loads of ``_08959_`` and 7 others to copies
with the new select, and 18 loads that must keep the old select (11 of them on ``wire11619``) to copies of it. The
plan connects 53 spare pins and moves 83 pins of A0 cells. A single spare gate drives at most 28 pins, the inverse
of the format pick on ``spare_g02_inv0`` (INVx4), spread over 98 by 17 um, where A0 drove the old select from an
AND3x4.

=====================  ==============================  ==============================
Figure                 General search (``r2``)         Designed terms (``r5``)
=====================  ==============================  ==============================
vectors                1,024                           8,192
changes                296                             82 pins and 1 register
spare gates            354 in 56 groups                21 in 7 groups
longest new wire       657.5 um                        95.8 um
fresh vectors          135 points differ               0 differ
ABC proof              not reached                     equivalent
run time               21 minutes                      59 seconds
=====================  ==============================  ==============================

Each word of 64 drawn vectors now leans the other way for a random half of the variables. With every variable of a
word leaning the same way, a beat that is both valid and last at the head, while no entry requests and the
output stage holds, came up in too few vectors, and the patch for ``u_stage.spare_valid`` passed on the first set and
failed on the second on the ``r2`` database. Naming the registers of each change also keeps a point that a term
happens to fix on the drawn vectors from being claimed by the wrong change.

The same step on two other A0 databases of the same synthesis, whose repair buffers differ:

==========================  =========  ======  ============  =================  ===============
Database                    Points     Gates   Groups        Longest new wire   Result
==========================  =========  ======  ============  =================  ===============
``r5`` ``6_final.odb``      635 of     21      7             95.8 um            proved
                            8,942
``r7`` ``5_1_grt.odb``      635 of     21      7             96.5 um            proved
                            8,942
``r2`` ``4_cts.odb``        633 of     21      5             142.5 um           proved
                            8,938
==========================  =========  ======  ============  =================  ===============

Run ``r7`` was still in detailed routing, so its globally routed database stood in for its final one.

Checks
~~~~~~

``spare_patch.py`` rebuilds the base with the plan's edits, the spare gates standing as cells of their own, and
simulates it against the revision on a second set of vectors. It then writes both netlists as plain logic over the
same register, port and block variables, one output for each compared point, and has ABC prove their miter
(``iprove``). With ``--check`` it does the same for a netlist written after ``eco_plan.tcl`` has applied the plan.
The proof covers every register state, which the vectors cannot. On the top of ``r2`` the proof took 24 seconds for
8,889 points: the A1 netlist against itself was proved equivalent and the unpatched A0 against A1 was not.

The top's plan was applied by ``eco_plan.tcl`` to a copy of each of the three databases, and once more on ``r5``
with the move of ``u_merge_end/_12494_`` pin ``A2`` left out::

    check: 8889 points, 0 differ
    check: 8889 points, proved equivalent

    check: 8889 points, 1 differ
    check: differs gate u_merge_end/u_input.u_main_gate.u_icg
    check: 8889 points, not equivalent

The lane's patch came out as before on ``base`` (run ``r7``): the same eight cells in ``spare_g01``, the spare flop
``spare_g01_flop4``, and a plan identical to the previous one, also after the changes above. Its longest new wire is
28.7 um. With the plan applied by ``eco_plan.tcl``, and with one spare connection left out::

    check: 9064 points, 0 differ
    check: 9064 points, proved equivalent

    check: 9064 points, 1 differ
    check: differs reg u_ctl/origin_seen
    check: 9064 points, not equivalent

Timing
~~~~~~

The patch was not routed. Its timing was estimated with OpenROAD's placement parasitics at the SS corner, on the
``r5`` database with its clock tree, before and after ``eco_plan.tcl`` applied the plan:

=====================================  ==============  ====================
Figure                                 A0 (``r5``)     A0 with the A1 plan
=====================================  ==============  ====================
worst setup slack                      -36.7 ps        -631.5 ps
total negative slack                   -55.9 ps        -222,231.9 ps
failing data pins of ``u_stage``       0               610
=====================================  ==============  ====================

Every bit of the egress word fails. Times below count from the clock's source, and the launching flops are clocked
at about 780 ps. In A0 the word's select starts from the request term (``_07474_``) at 1,087.4 ps, and A0's buffer
trees carry it to ``out_beat[63]`` by 1,844.3 ps, 91.1 ps early. In A1 the select starts from the picked entry's
format error, which comes out of the status turn and the pick at 1,668.3 ps, and the same trees then take it to the
word::

    u_merge_end/_08558_/Y (OR4x1_ASAP7_75t_SL)        1668.3
    spare_g02_inv0/Y (INVx4_ASAP7_75t_L)               1761.2   28 loads
    u_merge_end/_07480_/Y (OR2x6_ASAP7_75t_L)          1937.7   33 loads
    ...four buffers, three AO221, OR4, AO21...
    u_merge_end/u_stage.out_beat[63]$_DFF_P_/D         2566.9   slack -631.5

The A1 RTL is not slow in itself: on the unplaced synthesized netlists without wires, the latest arrival at the
egress word is 516.4 ps in A0 and 530.2 ps in A1, since synthesis folds the format error into each entry's pick.
A metal-only patch cannot rebuild the pick and the 305 multiplexers that way, so the A1 top is not expected to meet
setup with this plan, and the routed timing check was not run.

Open
----

- The M1 rule. The lane's A1 keeps the M1 mask of A0, but ``frozen`` counts each new ``VIA12`` as an M1 change and
  the XOR script fails on the M1 shape count, so both fail on the seven vias of the spare outputs. Only an A1 that
  adds no ``VIA12`` passes them, which needs a via on every spare output in A0: each spare output would get a net
  of its own in ``flow/common/spares.tcl`` with one ``VIA12`` inside the pin's M1 and an M2 stub, as the tie cell's
  output has here. The spare inputs already have their vias from the tie nets.
- The scratch session peaks at 8.0 GB, at the limit for a job. Holding only the wiring near the global routes of
  the touched nets would cut it.
- ``stat_[3]`` is driven by ``spare_g01_inv4`` from the spare flop's inverted output, not by the flop itself as the
  specification's A1 section says, because the spare flop (``SDFHx1``) has only an inverted output and holds the
  register in the synthesized polarity. Holding the inverted value instead would save the inverter, and ``equiv``
  was not tried on that.
- The final lane database came from the route stage of ``make a1-lane``, the repair stage run again once the cap of
  step 4 was added, and the recipe's report, GDS and view steps. ``make a1-lane`` was not run again from the start
  with the final scripts.
- No top A1 layout exists, and ``bzd_top_a1`` was not run.
