create_clock -name core_clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# test mode is off, as at the top in functional mode
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] bzd_lane_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Every port but the clock meets a flop about 550 um away across the top, so all share one budget, 491 ps
# inside the lane and 650 ps outside it.
set_input_delay {*}$core -max 650 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 650 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
