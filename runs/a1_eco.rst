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

The lane differs from A0 at one point, ``stat_[3]``, and has one new register, ``u_ctl/origin_seen``. The run on the
lane of ``base_r6`` gave::

    points: 9231 in the base, 1 differ; new registers: u_ctl/origin_seen
    register u_ctl/origin_seen takes spare flop spare_g01_flop4, 12.9 um from its inputs
    change: base net 555 (driven by u_ctl/_3657__113) takes the revision's net 7851, which fixes 1 points, 0 left
    cone: 4 cells of the revision, 8 leaves, 2 roots
    spares: 1 AOI22x1, 2 INVx4, 2 NAND2x2, 2 NOR2x2, 1 flops

All eight cells are in spare group ``spare_g01``, beside the lane's control unit. The tie cell that held ``stat_[3]``
low lets go of the port, and ``spare_g01_inv4`` drives it from the spare flop's inverted output. The flop keeps its
clock leaf and its place in the scan chain. Its data input comes from the sticky set and clear logic of the four
other gates, which read the error code register ``u_ctl/error[0]``, the retimed clear ``ctl_clear_q`` and two nets
that A0 already had for the record issue and the reset.

Routing
~~~~~~~

The first run routed only the 17 touched nets, after incremental global routing. Detailed routing stopped in its
first iteration on a net that the change does not touch::

    [ERROR DRT-1231] Pin u_mid/u_mtf.u_list/g_entry\[32\].value\[4\]$_DFF_P_/SE does not have access point

In a routed database the router computes pin access with every wire in place, and left this scan-enable pin without
an access point. The same stage on the older lane ``lane_r5`` had routed clean in 21 minutes (pin access alone took
11 of them). ``eco_route.tcl`` therefore takes off every signal wire but the clock tree's after the incremental global
routing, and routes again on the stored global routes, as the flow does. On three threads this took 37 minutes and
converged to 0 violations in seven iterations (13,573 after the first, 1,381 after the second), against 16 minutes on
eight threads for the A0 route. The clock wires keep their A0 shapes. This departs from routing only the touched
nets, and it costs the M1 result below.

The first sign-off found ``cells_removed`` at 1: the tie cell that had held ``stat_[3]`` was left with no connection
at all, and a cell without connections is lost from the written netlist. ``eco_redrive`` now gives the old driver a
net of its own (``eco_a1_open_*``). The routed database was mended in the same way, since that net has a single pin
and needs no wire, and the final report and GDS were run again.

Results
~~~~~~~

Sign-off ran on ``build/h_eco`` copies of ``bzd_lane_a1.toml`` whose ``[frozen]`` start is the lane of
``base_r6``, the A0 that the stage was run on (the lane of ``base`` had meanwhile become run ``r7``). Everything but
``drc`` ran first, then ``frozen``, ``goals``, ``structure``, ``equiv``, ``routing``, ``lvs``, ``placement`` and
``drc`` on the mended database.

===============================  ==================  ==================
Figure                           A0 (``base_r6``)    A1
===============================  ==================  ==================
setup slack, worst corner        +55.1 ps            +55.6 ps
hold slack, worst corner         +4.1 ps             +3.9 ps
wire length                      262,580 um          261,784 um
power (workload)                 63.453 mW           63.448 mW
static drop on VSS               0.590 %             0.591 %
nets rerouted                    -                   30,816
===============================  ==================  ==================

Passed: ``equiv`` (the spare flop is matched to ``origin_seen``), ``rtl`` (3 of 23,891 points rest on random
cycles, all in ``u_front.u_header.in_use``), ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``structure``,
``crossings``, ``placement``, ``macros``, ``grid``, ``routing``, ``lvs``, ``power``, every timing check, and
``frozen`` for ports, pins, outline, placement, base layers and the clock tree, and in the second pass ``drc`` (0
violations, 258 rules) and the goals on cells (0 added, removed, resized and moved). Failed:

- ``ir``, 0.591% on VSS against 0.5%, as in A0 ``base_r6`` (0.590%), which is where it comes from.
- ``record``, since ``runs/signoff.csv`` has no row for ``bzd_lane_a1``.
- ``frozen`` layer M1: 21,750 changes, every one a ``VIA12`` added or moved.
- The layer XOR against the A0 GDS, on M1 alone (19/0): 22,439 XOR shapes and 814,466 shapes against 814,492::

      M1           19/0           814492       814466    22439        0
      FAIL M1 (19/0): 22439 XOR shapes, 0 texts differ first near (5.292,107.026;13.302,107.955)
      XOR FAIL: 1 of 20 layers below V1 differ

  The XOR shapes are slivers of about 18 by 11 nm where the M1 enclosure of a ``VIA12`` reaches past the end of a
  cell's M1 pin. The kit's via cell draws that enclosure on M1, so every V1 via that the router adds or moves at a
  pin end changes the M1 mask, and every added via changes the shape count. Routing again every signal net moved
  most of them. Routing only the touched nets would still change the vias of those 17 nets.

The two ``[frozen]`` tables listed V1 to M5 (M7 at the top) as the layers to keep, which froze exactly the layers that
A1 may change and left M1 free. They now list M1.

Top
---

The top was not routed in this pass, so the stage was tried on the placed database of top run ``r2``
(``4_cts.odb``), against the A1 top synthesized with the A1 lane's views and the changes held to ``u_merge_end``.
It finds 635 points of A0 that differ, every one in the end stage: the two clock gate enables of each egress register
pair, ``accepted_kind[0]``, the 16 ``entry_last`` registers, the input stage's valid flops, and the data, keep and
user bits of both egress registers. The first nine changes fix 440 of them at once, each on a net of the select tree
of the egress word (``u_merge_end/_10772_`` fixes 160, then the outputs of the repair buffers ``place7722``,
``place7723``, ``place7769``, ``place7814`` and ``place7816``, whose inputs move to the new select). The rest came
one or two points a round, on the per-bit gates where A0 merged the status and data branches of a bit into one cell,
so that no shared net carries the new select. The run was stopped by its one-hour time limit after 190 changes had
fixed 618 points, with 17 left, so the patch was not mapped, applied, routed or proved. A patch of that shape takes
one or two spare gates for most egress bits, within the top's 1,134 free spare gates but spread over the east end of
the spine. A single change of the select ahead of the egress stage's per-bit gates would be far smaller, and the
search, which changes one base net at a time, does not find it where A0 merged the select into the bit's own cell.

Open
----

- The M1 rule. As the kit draws ``VIA12``, no A1 that connects a new pin keeps M1 unchanged, in the ``frozen``
  check or in the XOR. Routing only the touched nets would keep the change to their own vias, but that needs the
  router to take A0's pin access as stored (``-no_pin_access``), and A0 stored none for the spares' outputs, which
  had no net::

      [WARNING DRT-0215] Pin spare_g01_nand7/Y not covered by guide.
      [ERROR DRT-0218] Guide is not connected to design for net eco_a1_2

  Giving every spare output a net of its own in A0 (``flow/common/spares.tcl``) would give them stored access
  points.
- ``stat_[3]`` is driven by ``spare_g01_inv4`` from the spare flop's inverted output, not by the flop itself as the
  specification's A1 section says, because the spare flop (``SDFHx1``) has only an inverted output and holds the
  register in the synthesized polarity. Holding the inverted value instead would save the inverter, and ``equiv``
  was not tried on that.
- The lane was built and signed off on ``base_r6``. ``make a1-lane`` reads the current A0 lane, which is now run
  ``r7``, and was not run on it.
- No top A1 layout exists, and ``bzd_top_a1`` was not run.
