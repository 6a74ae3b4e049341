Integration notes
=================

Bokhtar-BZD is delivered as the hard macro ``bzd_top``, built in ASAP7 for 850 MHz at the slow corner. The
accelerator places two instances, one for each storage channel, and they share no logic, clock or reset inside the
macro. The six lanes are part of ``bzd_top``, so chip integration places only the top. The lane's own views are handed
over as well, for timing and checks that look inside the top.

Outline and pins
----------------

The die is 616.896 by 308.34 um and its core is inset by 1.08 um on every side. Signals route on M2 to M7 and the
supply grid uses M1, M2, M5, M8 and M9. The abstract obstructs every routing layer up to M9 over the whole macro, so
no chip wire may cross it, and its pins are reached from outside its edges.

=====  =====  ==============================  ====================================================================
Edge   Layer  Span (um from the SW corner)    Pins
=====  =====  ==============================  ====================================================================
south  M7     x 2 to 4                        ``core_clk``
south  M7     x 8 to 60                       ``core_rst_n``, ``csr_clk``, ``csr_rst_n`` and the register port
                                              (``csr_*``)
west   M6     y 124.17 to 184.17              ingress (``s_axis_*``)
west   M6     y 20 to 114.17                  ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
east   M6     y 94.17 to 214.17               egress (``m_axis_*``)
north                                         none
=====  =====  ==============================  ====================================================================

Pins are 0.032 um wide and reach 0.4 um into the die. They stand on the 0.064 um tracks of M6 and M7 at an offset of
0.016 um from the macro's origin, so the origin must be placed on a multiple of 0.064 um in x and in y to keep them on
the chip's tracks. Each instance needs its clock generator beside its southwest corner, where ``core_clk`` enters. The
views and the drop analysis were made with the macro in R0. In any other orientation the pin edges, the clock corner
and the bump positions move with it.

Clocks and resets
-----------------

``core_clk`` runs at 850 MHz (1.176 ns) and ``csr_clk`` at 200 MHz (5 ns), and they are asynchronous to each other.
Every path between them is a synchronizer input or a held field of the register handshake, bounded inside the macro,
so the chip needs no constraint between them. A buffer stands at the ``core_clk`` pin and drives the clock trunk to
the six lanes. The insertion from the pin to any flop or memory clock pin is limited to 595 ps at SS by the
specification.

The sign-off constraints drive every input from a ``BUFx2_ASAP7_75t_R`` at the pin, the clocks included, so the chip's
clock must reach ``core_clk`` and ``csr_clk`` with a slew no worse than that cell gives. The Liberty views were written
with propagated clocks, zero source latency and no driver on the clock ports. Their arcs therefore hold the macro's own
clock tree, and a chip timing run adds its own clock driver and latency.

``core_rst_n`` and ``csr_rst_n`` are active low, asserted asynchronously and released through a synchronizer in their
own domain. They have no timing relation to either clock and may come from anywhere on the chip. Their minimum lengths,
and what each reset does alone and with the other, are given in the interface document (section Resets). While the
scan chains shift, the tester holds both resets inactive and drives both clocks at 10 ns.

Port timing
-----------

Each budget is the part of a cycle that the chip may use outside the macro. It counts from the mean clock arrival at
the macro's registers on port paths, at each corner, as the sign-off command measures it. An input may arrive at the
pin as late as its input delay after that edge, and an output leaves the chip its output delay for the wire, the logic
and the setup of the capturing register, together with that register's clock offset from the mean. The minimum delays
are 0, so the chip's side of every path must keep hold by itself. An input must not change before the mean arrival,
and an output may change right after it. The budgets assume a ``BUFx2_ASAP7_75t_R`` driving each input at the pin and
the loads below on the outputs, with clock uncertainty of 35 ps for setup and 10 ps for hold and a derate of 5% on
cells and wires.

=============================================  ========  ============  =============  =======
Ports                                          Clock     Input (ps)    Output (ps)    Load
=============================================  ========  ============  =============  =======
ingress (``s_axis_*``)                         core_clk  530           530            5 fF
egress (``m_axis_*``)                          core_clk  590           590            10 fF
register port (``csr_*``)                      csr_clk   2,000         2,000          5 fF
``scan_en``, ``test_mode``, ``scan_in[14:0]``  core_clk  235
``scan_out[15:0]``                             core_clk                235            5 fF
``scan_in[15]``                                csr_clk   1,000
=============================================  ========  ============  =============  =======

The test ports get 20% of the period of their clock. ``scan_in[15]`` is timed on ``csr_clk`` because chain 15 starts
on the register-domain flops. In the shift mode both clocks run at 10 ns and every port has 2,000 ps, 20% of that
period.

The chip's ingress source and egress consumer must be clocked to match the macro's mean register arrival, which lies
a full clock tree after the ``core_clk`` pin. The slow and fast views hold that insertion in every arc, so a chip
timing run with the views balances the neighbours against it.

Supply, bumps and static drop
-----------------------------

The macro has one supply domain, ``VDD`` and ``VSS``, whose pins are its M9 straps. The grid has M1 and M2 rails, M5
straps at 5.4 um over the spine, channels and margins, horizontal M8 pairs about every 6.9 um over the lane rows with a
band of narrow straps on each row's pin middle, and vertical M9 pairs 1.9 um wide, 32 to a lane pitch. The lanes' own
M5 grid is joined to the M8 straps by via stacks.

Supply enters from bumps placed by the chip over the macro. Each rail has its own array at a pitch of 50 um, with the
``VSS`` array shifted by half a pitch in x and in y. Every bump column stands on the M9 strap of its rail nearest to
the 50 um step, and the first row of ``VDD`` pads is centred 8 um above the core's south edge. That gives thirteen
columns of ``VDD`` pads and twelve of ``VSS``, each in six rows of 16 um pads. ``scripts/bump_sources.tcl`` derives the positions from the top's
floorplan, and ``signoff/bzd_top_bumps.toml`` lists them as five feed points along the strap under each pad. The drop
figures hold only for bumps at those positions.

The specification's limit of 3% static drop on each rail is shared as 0.5% inside a lane and 2.5% in the top, since
the drops of the two levels add. The analysis runs at the typical corner (0.7 V) with the activity of the testbench's
workload run, with 1.2 mW added for each ``fakeram7_256x32`` and 2.0 mW for every other memory. It holds every feed
point at the nominal supply, so the drop in the bumps, the package and the chip's grid comes on top of the 3% and
belongs to the chip's budget.

Figures that are estimates
--------------------------

The 78 memories (13 in each lane) are the kit's abstract models ``fakeram7_256x32``, ``fakeram_256x64`` and
``fakeregfile_128x64``. Each has a LEF outline with pins and blockages and a typical Liberty view, but no layout and no
transistor netlist. The following rest on those models and are estimates:

- every timing figure of a path that starts or ends at a memory, at every corner, since the slow and fast figures come
  from the typical view with a derate of 10%. No port path of either level passes through a memory, so the views see
  the memories only through their clock pin loads in the lane's clock tree.
- the power and the static drop, whose memory share comes from the typical views and the figures above.
- the GDS, in which every memory is an empty cell. The memories' real layouts must be merged in before tape-out, with
  the pins and blockages of the LEF that the macro was built against, and DRC and LVS of the merged layout are the
  chip's.

Revisions A0 and A1
-------------------

A0 is the revision that ships. A1 is the next stepping, made from the A0 databases by changing V1 and the layers above
it, with the clock tree, the pins and the outline kept. Both revisions have the same ports, pin positions, outline and
cell name. The chip must therefore take the views, netlist and GDS of one revision together. The interface document
(section Revision A1) gives the behaviour in full.

================================  ==================================  ========================================
Item                              A0                                  A1
================================  ==================================  ========================================
final beat of a block with data   block status beat after the last    the last data beat, sent once the
                                  data beat                           block's CRC compare is done, with
                                                                      ``m_axis_tlast`` and the flags in
                                                                      ``m_axis_tuser[20:18]``
block with a format error         block status beat                   block status beat, as in A0
block CRCs, byte count and        on the block status beat            not sent for a block with data
next-header cause
``LANE``\ i register, bit 3       reserved, reads 0                   origin pointer at or beyond the block
                                                                      length, sticky
lane pin ``stat_[3]``             0, held by case analysis in the     driven by a flop
                                  top's constraints
layers below V1                   reference                           equal to A0 (``xor.log``)
================================  ==================================  ========================================

A consumer that reads the flags of a block from its status beat in A0 reads them from the final data beat in A1. The
consumer's reorder depth is 16 blocks in both revisions.

Test
----

In the shift mode ``test_mode`` and ``scan_en`` are 1 and both clocks run at up to 100 MHz, driven from one timing
set of the tester, so that setup between the two domains, ``scan_en``'s included, is timed at the shift period. Hold
between the domains is not checked: their edges are not aligned to a hold margin, no flop takes its D input while the
chains shift, so a capture that crosses the domains is one for the pattern generator to mask, and ``scan_en``'s hold
is checked at each domain's flops against that domain's clock. The macro has 16 scan
chains on ``scan_in[15:0]`` and ``scan_out[15:0]``. Chain 15 starts in the register domain and crosses into the core
domain through a lockup latch, and every chain passes a lockup latch wherever it moves from one lane to the next or
from a lane to the top's own flops.

Hand-off folder
---------------

``make handoff`` gathers both revisions of both levels into ``build/handoff/a0`` and ``build/handoff/a1``, each with
a folder for ``bzd_lane`` and one for ``bzd_top``. It builds no layout. It copies the final databases and the outputs
of each level's sign-off run, which ``make signoff`` and the A1 flow leave behind, and writes the views itself. It stops
with a message when an input is missing, when a sign-off run judged another database or GDS than the one handed over,
when the top's run read other lane views, or when a run read sources other than those of the checked-out commit.

=============================  =======================================================================================
File                           Content
=============================  =======================================================================================
``NAME.odb``, ``NAME.gds``     the final database and GDS of the level (the top's GDS holds the lanes)
``NAME.lef``                   the abstract
``NAME_CORNER.lib``            Liberty for the slow, typical and fast corners, one OpenROAD session for each corner
``NAME.v``, ``NAME.pg.v``      the sign-off netlist, without and with supply pins, physical-only cells left out
``NAME_CORNER.spef``           the parasitics that the sign-off run extracted, one file for each corner
``NAME_func.sdc``,             the functional and shift constraints as plain SDC, written from the level's own
``NAME_shift.sdc``             constraints as read after the clock tree, without a driver on the clock ports
``signoff/``                   the sign-off run's ``report.json`` and its timing reports by mode and corner
``xor.log``                    A1 only: the layer XOR against A0 below V1
``manifest.txt``               each file's SHA-256 and origin, the sign-off verdict and the commit of the sources
=============================  =======================================================================================

For release 1.0 (``make signoff`` on a clean checkout of commit 01004a7, the hand-off at commit 64734df) ``make
handoff`` builds all four folders from ``lane_r7p``, its A1, ``top_r16`` and its A1 ``a1_top_r16``, and each level's
manifest carries its sign-off run's ``SIGNOFF PASS`` with no check left out.

Here ``NAME`` is ``bzd_lane`` or ``bzd_top`` and ``CORNER`` is ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.7 V,
25 C) or ``fast`` (FF, 0.77 V, 0 C). ``build/handoff/manifest.txt`` joins the four levels' manifests. The kit has one
set of extraction rules, so the three SPEF files of a level are equal. The Liberty views are written from the flow's
own final extraction, as the top's flow and sign-off read the lane's views, and the top's views are timed with the
lane's views from the same folder.

Sign-off state
--------------

A level is signed off only when its sign-off run gives ``SIGNOFF PASS`` and the project's own checks pass, and the
design only when every level is. At release 1.0 all four levels pass, and so do the project's own checks. The top
(``top_r16``) reaches its lane clock pins at most 281.6 ps after ``core_clk`` at SS, within 5.3 ps of each other, and
any flop at most 537.1 ps after it, against the budgets of 316 ps and 595 ps; the chip's clock budget takes the
latter. A1 of the top (``a1_top_r16``) has +6.7 ps of setup slack at SS, 17.7 ps below A0's, and takes 30 spare gates
against the estimate of about 25. The manifest records each level's verdict and the checks that did not pass. The
current state of every target, with what is open and why, is kept in the Targets table and the Open section of the
README, and every miss with its figure in ``signoff/pending``.
