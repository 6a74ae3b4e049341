Four-byte RLE1: make signoff at commit 5ba646d
==============================================

The RTL of commit 5ba646d gives RLE1 a token queue and an expander of four output bytes a cycle, counts the scanner's
word slots in ``STATUS.idle``, and leaves ``scan_en`` free in both shift modes. ``make -j8 signoff`` ran on it in an
empty build folder from 02:54 to 07:00. The tests of commits c008860, 42b88c8 and 7e5c216 (the idle test, the
output-bound workload blocks and the open-run blocks) were committed during the lane's flow, before any sign-off stage
started, and ``make a1-sources`` was run again by hand then, so that the A1 benches hold them too. No RTL, constraint
or flow file changed between 5ba646d and the sign-off stages.

=================  ==========  ========  ===================================================================
Stage              Time        Result    Notes
=================  ==========  ========  ===================================================================
lane-flow          76.5 min    exit 0    slower than 54.6 min, with the CI benches run beside it
lane-signoff       28.8 min    PASS      ``SIGNOFF PASS bzd_lane``, 28 checks, recorded
a1-lane            27.5 min    exit 0    router reported no violation
lane-a1-signoff    26.4 min    FAIL      one M2 short, failing ``routing`` and ``lvs``
top-flow           96.4 min    exit 0    setup -8.15 ps at the flow's final report
top-repair         71.2 min    exit 1    the final ECO stage left three slew misses
=================  ==========  ========  ===================================================================

Every stage after ``top-repair`` was skipped. The stages below were then run by hand on the same build, each from
its stamp or as its make target, at the commits named:

=================  ==========  ========  ===================================================================
Stage              Time        Result    Notes
=================  ==========  ========  ===================================================================
a1-lane            38.1 min    exit 0    at 4978939, with the overlap check; run ``a1_lane_r8b``
lane-a1-signoff    23.1 min    PASS      ``SIGNOFF PASS bzd_lane_a1``, 29 checks, recorded
a1-top-synth       1.6 min     exit 0
top-final-eco      27.4 min    exit 0    at 1dbfb1e, after three failed attempts (below)
top-views          2.7 min     exit 0
scan-shift         49.7 min    exit 0    both levels, with the lane's broken netlists failing
four-state         42.4 min    exit 0    netlists of both levels, with the bad inputs failing
top-signoff        70.7 min    FAIL      ``top_r17``: parasitics, slack, routing, drc, lvs
top-final-eco      1.8 min     exit 2    second pass at 50a7122: DRT-1011 at a held trunk pin
slack only         2.2 min     FAIL      at 1ab5b57: every shift item passes, func setup -2.0 ps; reverted
=================  ==========  ========  ===================================================================

A1 of the top was started and stopped, so the A1 top, its sign-off, the layer XOR and the layout checks have not
run on the current RTL.

Lane
----

``lane_r8`` passes every check. Against ``lane_r7p`` (release 1.0):

===========================  ================  ================
Figure                       lane_r7p          lane_r8
===========================  ================  ================
``bench_block_cycles``       6,238 (text)      7,897 (22,905-byte blocks)
setup slack, SS              +75.4 ps          +109.6 ps
hold slack, FF               +5.3 ps           +0.8 ps
timed endpoints              33,358            42,013
synthesized cells            39,865            40,910
cell area                    6,389 um2         6,507 um2
power                        63.43 mW          63.03 mW
===========================  ================  ================

The workload now holds output-bound blocks, so the two block times measure different blocks. ``scan_en`` is timed in
the shift mode: its worst setup slack is +6.093 ns at SS (a scan flop's SE pin in the move-to-front list) and its
worst hold slack +13.5 ps at FF (``u_ctl/done_bytes[8]``), with the clock gates' SE pins among the endpoints (+6.169 ns
setup). The hold margin of +0.8 ps is on ``u_front.u_huffman/g_length[11].current_limit[5]``'s scan input at FF in
the shift mode, below the 4 to 6 ps that flat timing has taken from a lane's hold before.

Lane A1
-------

Sign-off read one short, which the ECO's router had not reported::

    fail rules/Short/M2: 1 in .../routing/violations.txt: u_ctl/_0047_ and u_ctl/_0452_ at 78.602 121.545 um
    eco: detailed routing ended with no violations (eco_route_drc.rpt)

``u_ctl/_0452_`` is touched by the A1 plan (it feeds a spare NAND2). In the scratch session its new M2 runs from its
kept VIA12 at x 78.516 um east to 78.822 um, across the V1, M2 and V2 stack of the held net ``u_ctl/_0047_`` at
x 78.583 to 78.611 um, which the scratch database holds as fixed wiring. The router did not count it. Commit 25a185b
checks the routed wiring against every held net's wiring in the scratch session before the splice, and routes an
overlapped held net again with the touched ones. Run on this scratch database, the check reports exactly this short::

    eco: M2 of u_ctl/_0452_ overlaps held u_ctl/_0047_ at (78583, 121536, 78611, 121554)

The check took 3.6 minutes on the lane. ``make a1-lane`` at commit 4978939, on the same ``lane_r8`` build, ran for 38
minutes (run ``a1_lane_r8b``). The check found the same overlap after the first scratch route, and the route stage ran
again with ``u_ctl/_0047_`` among the routed nets::

    eco: M2 of u_ctl/_0452_ overlaps held u_ctl/_0047_ at (78583, 121536, 78611, 121554)
    ECO REROUTE: the routed wiring overlaps 1 held nets
    eco: routed wiring overlaps no held net

Its sign-off run (``lane-a1-signoff``, 23.1 minutes) gives ``SIGNOFF PASS bzd_lane_a1`` on 29 checks, ``frozen``
included, recorded in ``runs/signoff.csv`` with the same figures as the failed run (setup +109.6 ps, hold +0.8 ps,
42,017 timed endpoints).

Top
---

The flow ended at -8.15 ps of setup. The repair round and the final ECO stage then gave +19.8 ps of setup and -8.7 ps
of hold in the final stage's own session, and the Vt swaps left three pins over the 304 ps slew bound::

    vt eco: round 2, 3 pins over 304.0 ps
    Error: slew_vt_eco.tcl, 98 vt eco: 3 pins still over 304.0 ps: {g_lane[5].u_lane/load_seq[10]}
      {g_lane[2].u_lane/load_seq[10]} place9138/A

The two lane pins are the load sequence bus to the two far lanes, which ``top_r16`` met.

The final ECO stage after make signoff
--------------------------------------

On the repair round's layout, the extraction gave the two lane pins 365.3 and 363.5 ps: ``net9095`` runs from a
``BUFx6f`` at x 405 um about 150 um along the channel to both lane pins at x 523 um (43.4 fF of wire, 121 ps of wire
delay), which no Vt swap serves. The hold misses were ``u_merge_end/accepted`` from ``m_axis_tready`` (-8.7 ps) and a
lockup latch of lane 4's chain (-4.0 ps). Commits 3daecd2 to 50a7122 add a routed step to the final ECO stage
(``flow/common/route_fix_eco.tcl``, ``hold_trunk.py``, ``route_fix_route.tcl`` and ``route_fix_finish.tcl``): a
buffer halfway along each net whose input pins over the bound lie more than 40 um from their driver, hold repair on
the routed extraction, and an incremental route of the changed nets among the kept wires. Three attempts before it
failed and shaped it:

- routing with the trunk as an ordinary net: the router rerouted part of ``clock_trunk_west_net`` for two M6
  minimum-area violations and stopped on its connectivity (DRT-0206);
- the untapered trunk held as special wiring: the router then saw its 0.032 um neighbours against the 0.16 um
  wires, ripped them up and stopped on an untouched scan enable pin (DRT-1231);
- the tapered trunk held: the route ended with no violation, but the router's write dropped the held nets' own
  wires, so the trunk is now drawn again from the DEF written before the route.

The stage that passed (run by hand with ``make top-final-eco`` at commit 1dbfb1e, 27.4 minutes) put 4 buffers on the
far slew nets and 46 hold buffers, routed 236, 15 and 13 violations down to none, and drew 1,323 of the 1,326 spare
output pads again (3 sites blocked, as in the repair round). The extraction in its own session then read setup
+19.8 ps, hold +10.0 ps and no pin over the 304 ps bound, so the Vt swaps changed nothing. ``make top-views``,
``scan-shift`` and ``four-state`` ran from their stamps on it: the views were written, and the scan shift
(16 chains, 54,950 flops at the top; 8 chains, 7,844 flops in the lane) and the four-state netlist runs passed, with
their bad inputs failing.

The top's sign-off run on this layout (``top_r17``, 70.7 minutes) fails, and wrote its figures to
``runs/signoff.csv``::

    FAIL  parasitics   0 of 3 items passed: clock_trunk_west_net has no or partial parasitics
    FAIL  slack        29 of 33 items passed
          setup/func/SS: -0.00199 ns, m_axis_tready to u_merge_end/u_stage.u_spare_gate.u_icg/ENA
          setup/shift/SS: -1.8741 ns, scan_en to u_register_lockup.q$_DLATCH_N_/D; 51 of 24455 endpoints
    FAIL  routing      opens: clock_trunk_west_net (clock_trunk_west/Y does not reach clock_lane_0_north/A)
                       rules: openroad exited with 1: DRT-1011, no access point for clock_trunk_spine_1/A
    FAIL  drc          V1.S.2: 2 markers, at (361.13, 100.88) and (162.07, 207.46) um
    FAIL  lvs          opens: clock_trunk_west_net

- The open trunk net comes from the repair round: ``clock_trunk_west/Y`` is already off its net's wiring in the
  round's ``6_1_fill.odb``, where the clock net kept its wires (``ECO_KEEP_CLOCK_WIRES``), and no router reported it.
  Commit 50a7122 makes ``hold_trunk.py`` route such a net again rather than hold it. A second pass of the stage on
  this layout stopped at once on the same DRT-1011 at ``clock_trunk_spine_1/A``, an input of a held trunk net, so
  the held trunk's own pins need their access kept through the ECO route; this is open.
- The shift misses are the constraint's: ``scan_en`` is declared on ``core_clk`` only, so its paths to the 51
  ``csr_clk`` scan flops and the register lockup fall under the one-period bound between the clocks (1.176 ns with
  ``-ignore_clock_latency``), which its 2.0 ns input budget alone exceeds. Commit 1ab5b57 gave it its budget against
  ``csr_clk`` too and made its launch on one clock into the other's flops a false path: ``signoff run --only
  slack`` on the same layout then passed every shift item (worst shift setup +0.549 ns at SS, ``scan_en``'s worst
  setup +2.591 ns at SS, worst hold +10.0 ps at FF), but sign-off's early run failed its ``constrained`` check (a
  crossing with no bound), and a bound of the shift period in its place failed the ``sdc`` check's limit of 1.176 ns
  for ``set_max_delay``. Commit 1ab5b57 was reverted, so the shift SDC is that of the sign-off run, and this miss
  is open: with separate tester channels for the two clocks and their one-period bound, ``scan_en``'s 20% budget
  cannot be met at the ``csr_clk`` flops.
- The func setup miss of -2.0 ps is a clock gate's enable from ``m_axis_tready``, which the flow's timing does not
  check (the enables of clock gates are timed by sign-off only).
- The two V1.S.2 markers (V1 corner spacing) are new against ``top_r16`` and have not been traced to a net.

``top_r17_routed.png`` is this final layout, drawn by ``scripts/layout_picture.tcl`` (lanes blue, flops orange,
other logic green, spares red, filler grey).

A1 of the top was started on this layout and stopped, since its A0 fails sign-off; the A1 top, its sign-off, the
layer XOR and the layout checks have not run on the current RTL.

Second final layout of the top: ``top_r17b``
--------------------------------------------

The causes of ``top_r17``'s faults, read on its databases and GDS:

- The open trunk net: the repair round's detailed route (``do-5_2_route``) rerouted part of
  ``clock_trunk_west_net``, whose wires it was to keep. Against the round's ``5_1_grt.odb`` it moved the M7 jog at
  x 157.52 um to x 157.84 um, took the M6 trunk down to M4 around x 154.0 um, and dropped the upper M6 piece from the
  old jog to x 158.49 um, so that ``clock_trunk_west/Y`` no longer reached the net's loads. The round's input
  (``eco_in``) holds the whole net.
- DRT-1011: after the ECO route, the preferred access points of the held trunk's cell pins pointed at access points
  that the router had replaced when it wrote its result (``clock_trunk_spine_1/A`` at an M6 point of another pin).
  Sign-off's routing check and any later detailed route stop on such a pin.
- The two V1.S.2 markers are one spot of the lane, seen in two of its six instances: a routed ``VIA12`` of
  ``clock_delay_3_net`` on the ``CLK`` pin of ``u_front.u_huffman/u_current_gate.u_icg`` (``ICGx5p33DC``) stands
  18.4 nm corner to corner from the V1 that the pin holds itself, where the rule asks 23 nm. The lane's own sign-off
  ran its deck on 54 of the lane's 266 windows and did not draw that one. The project's own check
  ``scripts/v1_cut_check.py``, run on the whole GDS, finds this one pair in the lane (A0 and A1) and none in the top's
  own routing.
- The -2.0 ps clock gate enable: the flow's session sets the port budget against a mean register arrival 41 ps
  earlier at SS than sign-off's (reference pins 448.7 ps and 489.5 ps), so it read that path at +38.9 ps.

Mends (commits f3c49e8 and 268fe11): ``trunk_taper.py`` draws a trunk net that the repair round left open again from
the round's input DEF, if no other net comes within the layer's spacing of it, and drops a RECT patch on M6 or M7
that no longer touches the tapered wire; ``hold_trunk.py`` clears the held pins' preferred access points;
``slew_vt_eco.tcl`` takes the logic of each path under 25 ps of setup, and of each port path under 50 ps, to SLVT
while hold stays at or above 0; ``v1_clear.py`` slides a routed ``VIA12`` too near a pin's own V1 by 18 nm along its
M2 wire after the lane's flow, and ``v1_cut_check.py`` then reads the lane's whole GDS. The check failed on
``lane_r8``'s GDS before the slide and passes after. The shift SDC of commit 4ab8864 times ``scan_en`` at the top
(see ``signoff/pending`` of commit e885af0 for the miss it replaces).

Stages run by hand on the same build:

=================  ==========  ========  ===================================================================
Stage              Time        Result    Notes
=================  ==========  ========  ===================================================================
lane V1 slide      1 min       exit 0    ``v1_clear.py`` on ``lane_r8``'s final database: one ``VIA12``
                                         moved; DEF and GDS written again (``lane_r8v``)
lane-views         1.7 min     exit 0
lane-signoff       24.6 min    PASS      ``SIGNOFF PASS bzd_lane``, 28 checks, recorded
a1-lane            about 40    exit 0    on ``lane_r8v`` (``a1_lane_r8v``); its make was stopped while it
                   min                   ran, so its stamp was written by hand once all its results were
lane-a1-signoff    24.4 min    PASS      ``SIGNOFF PASS bzd_lane_a1``, 29 checks, recorded
top final ECO      28.5 min    exit 0    ``make top-final-eco`` at f3c49e8, on the repair round's output
                                         made final again (``do-6_report``)
top-signoff        stopped     FAIL      routing: a 5 nm M6 patch of the mended trunk net (Min_Width,
                                         Min_Area); every check that had ended before it passed
trunk taper        1 min       exit 0    ``trunk_taper.py`` of 268fe11 run again on the final layout: that
                                         one patch dropped; DEF and GDS written again (``top_r17b``)
=================  ==========  ========  ===================================================================

In the final ECO stage the taper drew ``clock_trunk_west_net`` again from the repair round's input and found it clear
of every other net; the routed step then put 4 buffers on far slew nets and 46 hold buffers (42 endpoints), routed
236, 15 and 13 violations down to none with the tapered trunk held, drew every trunk net again joined, and drew
1,323 of the 1,326 spare output pads (3 sites blocked, as before). The extraction read setup -0.6 ps and hold
+6.8 ps; the Vt step found 2 endpoints under 25 ps and 2 port endpoints under 50 ps and took 20 cells to SLVT on
their paths (among them the clock gate's enable path from ``m_axis_tready``), which read setup +45.7 ps and hold
+6.8 ps. ``top_r17b_routed.png`` is this layout, drawn by ``scripts/layout_picture.tcl``.

Then, on ``top_r17b``:

=================  ==========  ========  ===================================================================
Stage              Time        Result    Notes
=================  ==========  ========  ===================================================================
top-signoff        65.6 min    PASS      ``SIGNOFF PASS bzd_top``, 29 checks, recorded
a1-top             34.5 min    exit 0    on ``top_r17b`` (``a1_top_r17b``), 30 spare gates, no routing
                                         violation
a1-xor             9.7 min     exit 0    20 layers below V1 equal at both levels
top-a1-signoff     39.3 min    PASS      ``SIGNOFF PASS bzd_top_a1``, 30 checks, ``frozen`` included, recorded
layout-checks      37.7 min    exit 0    ``make layout-checks`` on ``lane_r8v`` and ``top_r17b``
=================  ==========  ========  ===================================================================

``top_r17b``'s sign-off: setup +45.7 ps at SS, hold +10.0 ps at FF, and in the shift mode ``scan_en``'s worst setup
+2.042 ns at SS (to the register lockup latch), every shift hold item met; DRC on 385 of the 1,922 windows with no
marker judged, routing and LVS clean. The layout checks read SLVT shares of 17.8% (lane) and 19.7% (top), the flat
insertion at 532.5 ps and the latest lane clock pin at 287.6 ps at SS, and flat setup +45.7 ps in the functional
mode at SS. The first A1 sign-off run on it was stopped, since ``build/a1`` still held constraints copied before
commit 4ab8864 (it failed ``scan_en`` in the shift mode as ``top_r17`` had); ``make a1-sources`` was run again and
the run started again: setup +13.6 ps at SS, hold +9.8 ps at FF, ``scan_en``'s shift setup +2.042 ns. The scan shift and four-state netlist runs were last run on ``top_r17``'s first final layout,
not on ``top_r17b``.
