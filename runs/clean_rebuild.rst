Clean rebuild: make signoff from a fresh clone
==============================================

What was run
------------

``make -j8 signoff`` on a fresh clone of commit 01004a7, with ``build/`` a link to a new, empty folder under
``/var/cache``, started at 22:07 UTC at the beginning of a working session. Nothing else ran on the machine, except
the checks named below. It rebuilt the lane (``lane_r7p``), the lane's views, the top's flow, its repair round and
final ECO stage (``top_r16``), A1 on each level, the sign-off command on all four configurations (each with
``--record``), the layer XOR, the scan shift, the four-state checks and the layout checks.

The clone lay outside the project's working folder, where the sign-off command finds no lock to compare with, so
``lock`` was not applicable in these four runs (the lane's run counts 27 passed checks, not 28). The release runs
below were made from a checkout beside the lock, on the same build, and pass ``lock``.

Stage times
-----------

From ``build/signoff_times.log``, which ``make signoff`` writes (copied whole):

.. code-block:: text

   2026-12-27 22:07:17 start make signoff on 01004a7, threads: lane 4, top 8, views 3, eco 3 and 8, xor 3, sign-off 4, 6 and 10; top repair rounds: 1
   2026-12-27 22:07:17 start a1-sources
   2026-12-27 22:07:17 start ci-four-state
   2026-12-27 22:07:17 start lane-flow
   2026-12-27 22:07:18 end   a1-sources after 0 min 1 s, exit 0
   2026-12-27 22:08:28 end   ci-four-state after 1 min 11 s, exit 0
   2026-12-27 23:01:54 end   lane-flow after 54 min 37 s, exit 0
   2026-12-27 23:01:54 start lane-floorplan
   2026-12-27 23:01:54 start lane-signoff
   2026-12-27 23:01:54 start lane-views
   2026-12-27 23:01:54 start a1-lane
   2026-12-27 23:01:57 end   lane-floorplan after 0 min 3 s, exit 0
   2026-12-27 23:03:10 end   lane-views after 1 min 16 s, exit 0
   2026-12-27 23:03:10 start top-flow
   2026-12-27 23:16:30 end   a1-lane after 14 min 36 s, exit 0
   2026-12-27 23:16:30 start a1-top-synth
   2026-12-27 23:17:58 end   a1-top-synth after 1 min 28 s, exit 0
   2026-12-27 23:19:20 end   lane-signoff after 17 min 26 s, exit 0
   2026-12-27 23:19:20 start lane-a1-signoff
   2026-12-27 23:36:57 end   lane-a1-signoff after 17 min 37 s, exit 0
   2026-12-28 00:06:43 end   top-flow after 63 min 33 s, exit 0
   2026-12-28 00:06:43 start top-repair
   2026-12-28 00:57:09 end   top-repair after 50 min 26 s, exit 0
   2026-12-28 00:57:09 start top-signoff
   2026-12-28 00:57:09 start a1-top
   2026-12-28 01:05:19 end   a1-top after 8 min 10 s, exit 2
   2026-12-28 01:05:19 start top-a1-signoff
   2026-12-28 01:05:19 end   top-a1-signoff after 0 min 0 s, skipped after a1-top
   2026-12-28 01:11:03 start a1-top
   2026-12-28 01:31:04 end   a1-top after 20 min 1 s, exit 0
   2026-12-28 01:53:00 end   top-signoff after 55 min 51 s, exit 0
   2026-12-28 01:53:00 start scan-shift
   2026-12-28 01:53:00 start top-views
   2026-12-28 01:53:00 start four-state
   2026-12-28 01:53:00 start a1-xor
   2026-12-28 01:54:48 end   top-views after 1 min 48 s, exit 0
   2026-12-28 01:55:10 start top-a1-signoff
   2026-12-28 02:00:35 end   a1-xor after 7 min 35 s, exit 0
   2026-12-28 02:00:35 start layout-checks
   2026-12-28 02:23:19 end   four-state after 30 min 19 s, exit 0
   2026-12-28 02:25:54 end   scan-shift after 32 min 54 s, exit 0
   2026-12-28 02:30:57 end   top-a1-signoff after 35 min 47 s, exit 0
   2026-12-28 02:31:45 end   layout-checks after 31 min 10 s, exit 0
   2026-12-28 02:31:45 end   make signoff after 4 h 24 min, every stage exited 0

The A1 stage of the top failed once (``exit 2``): the kernel's out-of-memory killer stopped its detailed routing
session (12.8 GB resident) four minutes into routing, beside the top's sign-off run, which then held about 34 GB
(the sign-off command itself about 10 GB, two Yosys sessions of 8.7 and 7.6 GB and a timing session of 5.6 GB). The
stages after it in the same chain were skipped, as the stage rules say. ``a1-top`` and then ``top-a1-signoff`` were
run again from their stamps on the same build, each by ``make`` of its stamp with the stages before it held as built
(``make -o``), once the cause was known: the rerun of ``a1-top`` (01:11) beside the sign-off run's later part, of
11 to 14 GB, and ``top-a1-signoff`` (01:55) once the top's sign-off had ended. The last line of the log therefore
counts those two reruns. The first ``make`` went on by its own graph: its XOR and layout checks ran on the rerun's
A1 layout.

The Makefile's order was changed for this at commit ba0c29d: A1 of the top is made before the top's sign-off run,
the top's two sign-off runs take turns, and the views, simulations and XOR (each under 3 GB here) run beside them.
That order has not been run whole. From the stage times above, its longest chain is the lane's flow (54.6 min), its
views (1.3), the top's flow (63.6), the repair round (50.4), A1 of the top (20.0), the top's sign-off (55.9) and the
A1 top's sign-off (35.8), about 4 h 42 min, with the layout checks (31.2 min) beside the last one.

Memory, sampled every ten seconds with ``free`` by a shell loop beside the run (not a project check), peaked at
45.9 GB of the machine's 47 at 02:05 (at 02:03, at 44.3 GB, the processes of the simulations and layout checks were
given an ``oom_score_adj`` of 1000 by hand, so that the kernel would stop them rather than a sign-off run; none was
stopped): the A1 top's sign-off run in its first minutes (about 36.6 GB), the two
simulations (about 5 GB) and the layout checks' timing session. In the new order the layout checks alone start
beside that sign-off run and the simulations beside the top's, so the peak should be about 41 to 42 GB; that is an
estimate from these samples, not a measurement.

Comparison with the signed-off databases
----------------------------------------

Each file was compared with the one that the earlier steps had built (``lane_r7p``, ``top_r16``, ``a1_top_r16`` and
the lane's A1), byte for byte, and GDS streams record by record with the dates of their library and structure
records left out.

==========================  =====================================================================================
Database                    Result
==========================  =====================================================================================
lane, A0 (``lane_r7p``)     final DEF and netlist identical; GDS identical but for dates (6,820,396 records);
                            SPEF identical but for its date; SDC holds the same lines, two derate lines in
                            another order
top, A0 (``top_r16``)       the flow's routed database identical byte for byte; after the repair round and final
                            ECO stage, final DEF identical, GDS identical but for dates (14,597,536 records)
top, A1 (``a1_top_r16``)    netlist and SPEF identical; GDS identical but for dates outside the lane's structure,
                            which is the lane's A1 below (21 records fewer)
lane, A1                    netlist identical; the wires of 17 of the 45,566 nets differ, all of them among
                            the 24 nets that the ECO routes: M2 pad stubs of 19 nm where the earlier layout had 10 nm,
                            and other landing points
==========================  =====================================================================================

The lane's A1 was last built at an earlier commit (its record and database date from before commit c3cfead, which
changed how a kept ``VIA12``'s pad follows A0's M2, and from before the later ECO wiring commits). It had not been
built again since, so its record was stale against the committed ECO wiring. A second run of ``make a1-lane`` at
commit 01004a7, in a clone and build folder of its own and on the clean run's lane, gave a GDS identical to the clean
run's but for dates and an identical SPEF, so the clean run's lane A1 is what the committed sources make.

Figures against ``runs/signoff.csv``
------------------------------------

``--record`` wrote every figure again. Those of ``bzd_lane`` and ``bzd_top`` are unchanged. Those of
``bzd_lane_a1`` changed with its wires: setup slack 0.075419 to 0.075415 ns, hold slack 0.00533 to 0.005334 ns, wire
length 262,273 to 262,272 um. ``bzd_top_a1``'s power changed from 385.538 to 385.537 mW, with the lane A1's; its other
figures are unchanged. The verdicts:

.. code-block:: text

   SIGNOFF PASS bzd_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bzd_lane_a1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bzd_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS bzd_top_a1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Own checks in the same run: ``XOR PASS: 20 layers below V1 equal`` at both levels; ``PASS scan_shift bzd_top: 16
chains, 54171 flops``; ``PASS four_state bzd_top netlist``; the layout checks all pass with the figures of the README
(lane pins 281.6 ps at SS, spread 5.3 and 5.2 ps, flat insertion 537.1 and 386.4 ps, skew 59.4 and 56.3 ps, flat
func setup +24.4 ps at SS and hold +5.3 ps at FF, SLVT 20.1%, spares 3.46% and 24.5 um), and ``check_negative:
every check failed on its bad input``.

Release runs and hand-off
-------------------------

``signoff run --release`` was run on each configuration from a checkout beside the lock, on the clean run's build:
``bzd_lane`` (-j 3), ``bzd_lane_a1`` (-j 3) and ``bzd_top`` (-j 8) on commit 67a1c17, ``bzd_top_a1`` (-j 14) on
commit 64734df, which differs from 67a1c17 in ``handoff.mk`` and in the records (``README.rst`` and ``runs/``);
the hand-off's check found every file that the four sign-off runs of the clean run had read equal at 64734df. These are the commands of ``make release`` with
other job counts; the top's two runs took turns, for memory. With ``--release`` the ``record`` check compares every
figure with ``runs/signoff.csv``, and ``lock`` compares the limits with the lock. An earlier release run of
``bzd_lane`` on commit 01004a7, made while the top was still building, passed the same way.

The verdicts:

.. code-block:: text

   SIGNOFF PASS bzd_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS bzd_lane_a1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS bzd_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bzd_top_a1: 31 passed; not applicable: antenna, rebuilt, faults

The first ``make handoff``, on commit 67a1c17, stopped at the lane on a shell syntax error: the hand-off's own
variable for the top's lane views had the name of the Makefile's ``lane_views`` recipe (commit c49d8c1), which the
lane's levels, with no value of their own, expanded into the file list. Commit 64734df renames the variable.
``make handoff`` on commit 64734df then wrote the hand-off of both levels and both revisions from the clean run's
databases and sign-off runs; its manifest, which the hand-off writes, is copied whole to ``runs/handoff_manifest.txt``.
Each level's part names its layout, its sign-off run (``SIGNOFF PASS``, nothing not passed), the sources that the run
read (equal to the commit) and the SHA-256 of each file; the A1 levels carry ``XOR PASS: 20 layers below V1 equal``
against A0's handed-off GDS.
