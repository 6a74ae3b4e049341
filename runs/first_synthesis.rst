First synthesis and the lane count
==================================

Both levels were synthesized in the physical flow (``1_synth``) from the RTL before the front's decoded-write change
and with eight lane instances at the top. Cells were counted in the synthesized databases, with buffers and ties
apart as the sign-off command counts logic cells.

====================  ==========  ================  ==========  ==========
Level                 All cells   Buffers and ties  Logic       Estimate
====================  ==========  ================  ==========  ==========
``bzd_lane``          39,702      3,148             36,554      28,000
``bzd_top`` alone     25,643      2,115             23,528      16,000
====================  ==========  ================  ==========  ==========

Totals of top plus LANES lanes in logic cells are 242,852 for six, 279,406 for seven and 315,960 for eight, so
``LANES`` is 6, the value nearest 240,000. A generic mapping of the same RTL with ABC, used by the unit owners while
writing it, gave 28,556 cells for the lane and 18,628 for the top, which would have chosen eight; the flow's
synthesis maps without ABC for timing and is the count that the sign-off command judges, so it decides.

With six lanes the top bench gave ``FIGURE egress_bytes_per_kcycle 2530`` and ``FIGURE lanes 6``, 421 bytes per
thousand cycles for each lane against the goal of 250 (``signoff run signoff/bzd_top.toml --only design,bench``).
