create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# scan_en is left free and timed as an input at 20% of the shift period, which checks its setup and hold at the
# scan flops and the clock gates. Capture paths are then timed at the shift period as well.

# test mode is on, as at the top during shift
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] bzd_lane_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# every port at 20% of the shift period
set_input_delay {*}$core -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$core -min 0 [all_inputs -no_clocks]
set_output_delay {*}$core -max 2000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
