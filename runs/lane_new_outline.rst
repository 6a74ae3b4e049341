Lane at the resized outline
===========================

The lane RTL of commit 4287d74 was taken from synthesis through placement, the clock tree and global routing on the
resized outline of 190.512 by 133.92 um (core 24,817 um2), with the macros restacked for the wider and lower lane:
the eight next-pointer banks in four facing pairs along the south edge with the count memory ending the row, the
compressed-block pair stacked on the west edge from the south edge up, and the code-table and move-to-front memories
on the east edge. Slow corner, committed functional SDC, four threads.

==================  ========================  ==========  ==========  ============  =========  ===========  ========
Stage               Cells                     Cell area   Util.       Setup WNS     TNS        Hold WNS     Overflow
==================  ========================  ==========  ==========  ============  =========  ===========  ========
synthesis           39,704 + 13 macros        5,237 um2   -           -             -          -            -
placement           38,459 + 3,959 taps       5,679 um2   47.1%       +105.4 ps     0          ideal clock  -
clock tree          45,728                    6,715 um2   51.3%       +93.0 ps      0          +6.9 ps      -
global route        46,022                    6,737 um2   51.4%       +53.6 ps      0          +6.9 ps      0
==================  ========================  ==========  ==========  ============  =========  ===========  ========

The worst setup endpoints at placement moved from the chase to the Huffman decoder's feedback into the bit reader,
the other loop that the plan names::

    u_front.u_bitreader/offset[4] D    +105.35 ps
    u_front.u_bitreader/offset[6] D    +116.92 ps
    u_count/u_macro/wmask_in[27]       +124.39 ps

SLVT cells were 20.3% of cells at placement and 17.2% at global route. The 7,552 scan flops form 8 chains of 944.
Hold repair after the tree added 5,628 buffers and global routing 292 more, most on scan-in paths.

Result. The outline gives 51.4% at global route, so the final layout can land near 52% after detailed routing and
spares, and placed timing meets the 5% bar with 105 ps to spare. The lane's clock tree is the open problem: latency
from the lane pin is 286 to 411 ps against the 250 ps share, skew 125 ps, and the setup skew against clock-gate pins
208 ps.

In the flow's own SDC ``scan_en`` is left free so that shift paths get hold repair; in that view the worst path at
global route is ``scan_en`` to the clock-gate SE pins at the functional period, +0.56 ps, which is not a functional
path. Not checked: detailed routing, the shift mode, the fast corner after routing and IR drop.
