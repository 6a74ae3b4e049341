name,figure,value
bzd_lane,bench_block_cycles,7897
bzd_lane,cell_area_um2,6507.35
bzd_lane,core_area_um2,23962.5
bzd_lane,die_area_um2,24646.5
bzd_lane,excepted_endpoints,0
bzd_lane,exceptions,3
bzd_lane,hold_slack_ns,0.000793
bzd_lane,period_ns,1.176
bzd_lane,power_mw,63.0309
bzd_lane,setup_slack_ns,0.109599
bzd_lane,synth_cells,40910
bzd_lane,timed_endpoints,42013
bzd_lane,wire_length_um,270058
bzd_lane_a1,bench_block_cycles,7897
bzd_lane_a1,cell_area_um2,6507.35
bzd_lane_a1,core_area_um2,23962.5
bzd_lane_a1,die_area_um2,24646.5
bzd_lane_a1,excepted_endpoints,0
bzd_lane_a1,exceptions,3
bzd_lane_a1,hold_slack_ns,0.000793
bzd_lane_a1,period_ns,1.176
bzd_lane_a1,power_mw,63.0313
bzd_lane_a1,setup_slack_ns,0.109606
bzd_lane_a1,synth_cells,40869
bzd_lane_a1,timed_endpoints,42017
bzd_lane_a1,wire_length_um,270290
bzd_top,bench_egress_bytes_per_kcycle,2531
bzd_top,bench_lanes,6
bzd_top,cell_area_um2,6048.35
bzd_top,core_area_um2,188220
bzd_top,die_area_um2,190214
bzd_top,egress_bytes_per_kcycle_per_lane,421.833
bzd_top,excepted_endpoints,8162
bzd_top,exceptions,14
bzd_top,hold_slack_ns,0.010009
bzd_top,max_delays_ns,1.176
bzd_top,period_ns,1.176
bzd_top,power_mw,383.089
bzd_top,setup_slack_ns,0.045665
bzd_top,synth_cells,30012
bzd_top,timed_endpoints,41711
bzd_top,wire_length_um,619955
bzd_top_a1,bench_egress_bytes_per_kcycle,2533
bzd_top_a1,bench_lanes,6
bzd_top_a1,cell_area_um2,6048.35
bzd_top_a1,core_area_um2,188220
bzd_top_a1,die_area_um2,190214
bzd_top_a1,egress_bytes_per_kcycle_per_lane,422.167
bzd_top_a1,excepted_endpoints,8162
bzd_top_a1,exceptions,12
bzd_top_a1,hold_slack_ns,0.00981
bzd_top_a1,max_delays_ns,1.176
bzd_top_a1,period_ns,1.176
bzd_top_a1,power_mw,383.089
bzd_top_a1,setup_slack_ns,0.013572
bzd_top_a1,synth_cells,30332
bzd_top_a1,timed_endpoints,41723
bzd_top_a1,wire_length_um,620712
