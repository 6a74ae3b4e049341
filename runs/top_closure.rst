Top closure runs
================

These runs take the top from synthesis with the flow of commit 35ff03d onwards: the scan stitch that puts each row-end
lockup latch beside its first flop, scan_en's setup left to the shift mode, and the views of the routed lane
``lane_r5``. None reached detailed routing. Each was judged at the clock tree or at global routing.

``top_r1``
----------

The stitch fix held through the tree. After the clock post step the flow's setup repair ended at 0, and hold repair
put in 4,806 buffers (3,876 endpoints, nearly all scan inputs in the end stage, whose registers are clocked 15 to 51 ps
after the balance target because the tree builder gave their gates three levels below them)::

    clock balance: round 3, lane pins at 274.8 ps, register target 475.6 ps, 0 delay buffers added
    [INFO RSZ-0032] Inserted 4806 hold buffers.

Global routing converged to no overflow in its 30 rounds (27 minutes). The repair after it then found 1,106 setup
misses, the worst -727.4 ps at ``g_lane[5].u_lane/load_data[34]``, and after 500 rounds it was still at -339.6 ps on
``g_lane[5].u_lane/scan_in[6]``, so the run was stopped. On the tree's database with placement estimates the same
load path had +336.9 ps, but arrived at the lane pin with 734 ps of slew behind 56 fF of wire, and the lockup latch
that drives ``scan_in[6]`` reached the pin with 320 ps. The lanes' timing views give their pins no slew limit, so the
flow's repair never buffered those buses; under the global router's layer assignment their RC grew past what the
estimate had allowed.

Fix: the top's flow SDC sets ``set_max_transition 280``, as the lane's does.

``top_r2``
----------

The same from the synthesized netlist with the slew limit, and with the router's resistance-aware layer assignment.
At the tree the two paths above read +406.0 ps and +215.5 ps (placement estimates), their pins at 125 ps and 87 ps of
slew. Setup repair after the tree left one scan input in the end stage at -39.6 ps, and hold repair put in 4,267
buffers. The slew check still listed ``test_mode`` at 2.7 ns: the functional SDC holds it constant, so repair leaves
its net alone, although it runs to every reset bypass of the die.

Global routing failed after its 30 rounds with an overflow of 14 (GRT-0116), against 0 in ``top_r1``.

``top_r2b``, ``top_r3`` and ``top_r4``
--------------------------------------

Without the resistance-aware assignment, and with ``test_mode``'s tree buffered before global routing (30 buffers in
10 nets, with its case lifted for that repair only). Global routing again ended its 30 rounds with an overflow, of 22
(4 horizontal, 1 vertical at the worst cell), in single-edge overflows on the spine at x = 158 um (column 0's stage)
and at x = 411 um, y = 154 to 160 um (between the combine and the end stage). ``top_r2b`` stopped there. ``top_r4``
was the same run with the congestion allowed, to reach detailed routing, and was stopped in its repair once
``top_r3`` had converged. ``top_r3`` allows 50 rounds and reached no overflow after 41 (84 minutes), with detours that
took the wire length from 743,429 um (``top_r1``) to 915,088 um::

    M6              1900581        241784           12.72%             0 /  0 /  0
    M7              3264774        227965            6.98%             0 /  0 /  0
    Total           8674570       1396727           16.10%             0 /  0 /  0

=====================================  ================  ================  ================
Figure                                 top_r1            top_r2            top_r3
=====================================  ================  ================  ================
lane clock pins at SS (estimate)       274.8 ps          274.4 ps          274.4 ps
hold buffers after the tree            4,806             4,267             4,267
setup after the tree's repair          0                 -39.6 ps          -39.6 ps
global-route overflow                  0 (30 rounds)     14 (30 rounds)    0 (41 rounds)
global-route wire length               743,429 um        -                 915,088 um
setup after global routing             -727.4 ps         -                 -642.8 ps
=====================================  ================  ================  ================

The repair after ``top_r3``'s global routing found 861 slew and 14 capacitance misses on the longer wires (1,696
buffers, 39 minutes), and then 1,349 setup misses, the worst -642.8 ps at ``u_merge_end/u_stage.out_beat[1]``, with
paths into the combine and the scanner next. After 900 rounds of setup repair the worst
path was -188.2 ps, into ``u_combine/u_streams``, and the run was stopped there.

Open
----

The top is not routed in detail. What these runs leave for the next:

- The slew limit adds buffers on the spine, and global routing converges only after 41 rounds, with 23% more wire
  than ``top_r1``. The last overflowing cells lie at the column stages, where the stages' regions put their cells
  over the spine's narrowest tracks.
- Hold repair takes over 4,000 buffers for scan inputs whose clocks differ by up to 50 ps between the end stage and
  the flops ahead of them in the chains. Balancing the end stage's gated branches, or stitching by clock branch, is
  the fix at its cause.
