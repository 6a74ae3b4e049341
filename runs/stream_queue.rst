Stream queue: one-block streams and make signoff at commit 83e2094
=================================================================

Cause and fix
-------------

Streams of one block each held the ingress while lanes were free. Each stream end from the scanner waits at the CRC
combine until its blocks are folded and its stream beat is taken, and the combine's queue held two of them. A third
stream end stopped the scanner's emitter (its emit, cut, pop and CRC steps wait on ``stream_full``) until the oldest
stream's beat had left the egress, so only about three one-block streams were decoded at a time. The fault's report
gave 17,800 to 17,900 cycles a lane for random 2,048-byte blocks sent one to a stream, against about 6,100 for the
same blocks six to a stream; those figures were not measured again here.

Commit 990397f gives the combine 16 entries, one for each block of the reorder window: the oldest stream end in a
register and up to 15 more in a ``bzd_fifo`` behind it. The head register keeps the fold's stop compare and the
stream beat's fields starting from flops, as with two entries. Commit 4f8b153 adds 30 full text blocks, each in a
stream of its own, to the packet of ``top_workload``, so that the workload run measures the rate on one-block streams
too. The bench is locked and the sign-off command takes at most 12 bench runs, so no run was added.

================================================  ===================  ===================
Workload run (``signoff --only design,bench``)    RTL of a922ad1       RTL of 990397f
================================================  ===================  ===================
``top_workload`` of a922ad1 (42 blocks)           2,531                2,531
``top_workload`` of 4f8b153 (72 blocks)           1,438, FAIL          2,597 (A1 2,598)
same, queue of four stream ends (probe)           -                    1,985
================================================  ===================  ===================

Figures are output bytes per 1,000 cycles over the busy window, and six lanes need at least 1,500. The run on the old
RTL printed::

   busy window cycles 5676 to 93566, 126469 bytes, 1964 status reads, at most 6 lanes busy
   BENCH FAIL workload cycle 100130: 1438 egress bytes per 1,000 cycles, below 1500 for 6 lanes

and on the new RTL::

   busy window cycles 5676 to 47319, 108165 bytes, 1096 status reads, at most 6 lanes busy
   FIGURE egress_bytes_per_kcycle 2597

The probe with a queue of four entries (a copy of the tree outside the project) passes the run, since text blocks of
2,048 output bytes meet 0.25 bytes a cycle a lane even there; the run catches the queue of two, not every shallower
queue. A stream with no block still takes an entry, so 16 such streams behind a slow block hold the ingress; no case
has such a run.

``make test`` (at ``NUM_CORES=6``, beside the lane's flow below) passed on a clean clone of commit 4f8b153 in 46.6
min: top bench 16 of 16 items (runs 53 s in all), top mutants 27 of 30 and 19 of 20 with the same four survivors,
top coverage 98.95% of lines and 97.76% of branches with no line of the combine left uncovered, and the lane
unchanged.

make signoff
------------

``make -j8 signoff`` ran on a fresh clone of commit 83e2094 with an empty build folder, from 06:57 UTC. Commit
83e2094 differs from 4f8b153 only in the order of the top's last stages: the top's sign-off run starts as soon as
the repair round is done, and A1 of the top is made beside it from 15 minutes later.

=================  ==========  ========  ===================================================================
Stage              Time        Result    Notes
=================  ==========  ========  ===================================================================
ci-four-state      3.3 min     exit 0
lane-flow          137.8 min   exit 0    ``make test`` ran beside it for its first 46 minutes
lane-views         2.8 min     exit 0
lane-signoff       40.9 min    PASS      ``SIGNOFF PASS bzd_lane``, 28 checks
a1-lane            78.5 min    exit 0
a1-top-synth       3.8 min     exit 0
lane-a1-signoff    42.0 min    PASS      ``SIGNOFF PASS bzd_lane_a1``, 29 checks, ``frozen`` included
top-flow           181.9 min   exit 0    detailed routing 103 min, 0 violations; setup +19.7 ps at the
                                         flow's final report
top-repair         running     -         started 12:20
=================  ==========  ========  ===================================================================

The lane's RTL and flow are those of ``lane_r8v``, and both lane runs wrote to ``runs/signoff.csv`` exactly the
figures recorded for ``lane_r8v`` and ``a1_lane_r8v`` (setup +109.6 ps, hold +0.8 ps, cell area 6,507.3 um2; A1
wire length 270,290 um), so the recorded rows did not change. The databases of those earlier runs are not on this
machine, so the layouts were compared by their sign-off figures only. ``lock`` passed in both runs, since the clone
lay beside the lock.

Every stage ran about twice as long as in the clean run of commit 01004a7 (lane flow 54.6 min there), on a machine
with nothing else running after the first 46 minutes. The top's flow reached global routing with no overflow on any
layer (706,896 um of wire), and its repair there ended with both margins met::

   final |       0 |      27 |        8 |      1 |     2 |    +0.0% |   36.495 |   -70577.9 |        0.0 |      0 | g_row_end\[1\].u_lockup.q\[5\]$_DLATCH_N_/D
   final |       0 |     349 |            0 |    +0.0% |  10.005 |   0.000 | u_combine/u_streams.entries[11][35]$_DFFE_PP_/SI

Its detailed routing took 103 minutes and ended with no violation (20,182 after the first pass, 3,626 after the
second), and the flow's final report read a worst setup slack of +19.7 ps. Synthesis gives the
combine 6,767 cells and 882.6 um2 (47% of it in flops), about 48% of its 1,823 um2 unit region before placement.

Not run or not finished
-----------------------

The top's repair round and final ECO stage, its views, A1 of the top, both sign-off runs of the top, the
scan shift and four-state netlist runs, the layer XOR and the layout checks had not finished when this record was
written. The run resumes from its stamps on the same build (``make -j8 -o build/stamps/start signoff``); a stage that
was stopped has no stamp and runs again from the start, and the flow's own steps inside it resume from their last
result file. The top's flow has its stamp. The flow judges its results by file dates, so a new checkout of commit 83e2094 must have its files
dated before the build's first results (``git ls-files | xargs touch -d '2027-01-01 06:57'``), or the top's flow
synthesizes again from its RTL.
