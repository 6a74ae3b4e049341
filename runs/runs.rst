Runs
====

=========================  ============  ==============  ===========  =========  ==========  ========  ==========  ===========
Run                        RTL           Stage reached   Setup WNS    TNS        Hold WNS    Overflow  DRC         Cell area
=========================  ============  ==============  ===========  =========  ==========  ========  ==========  ===========
lane_first_layout          pre-913332d   global route    +116.9 ps    0          +9.8 ps     0         not routed  6,750 um2
lane_new_outline           4287d74       global route    +53.6 ps     0          +6.9 ps     0         not routed  6,737 um2
top_first_placement        896aa5b       placement       -161.6 ps    -161.6 ps  +4.1 ps     -         not routed  3,479 um2
lane_first_route           4287d74       GDS             +89.6 ps     0          +0.7 ps     0         0           6,986 um2
top_first_route            a81483c       GDS             -203.3 ps    -55.8 ns   -178.7 ps   5,171     50,031      5,324 um2
=========================  ============  ==============  ===========  =========  ==========  ========  ==========  ===========

Each run that decided something has a record beside this table: ``lane_first_layout`` (the outline is too small for
52%), ``lane_new_outline`` (the resized lane), ``top_first_placement`` (the egress reset gate), ``first_synthesis``
(the lane count), ``lane_first_route`` (the lane to GDS and its sign-off) and ``top_first_route`` (the top to GDS with
its overflow and clock misses). Routed figures are the sign-off command's, at its worst corner.

The RTL column gives the commit whose RTL the run used. ``pre-913332d`` is the lane RTL as it stood before the lane was
first committed; it differs from that commit in the lane partition's port wiring and the front's oversize rule.
