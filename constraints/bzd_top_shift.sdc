create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
create_clock -name csr_clk -period 10000 [get_ports csr_clk]
set_clock_uncertainty -setup 35 [get_clocks csr_clk]
set_clock_uncertainty -hold 10 [get_clocks csr_clk]

# scan_en is left free and timed as an input at 20% of the shift period, which checks its setup and hold at the
# scan flops and the clock gates. Capture paths are then timed at the shift period as well.

# test mode takes the resets around their synchronizers
set_case_analysis 1 [get_ports test_mode]
# Bit 3 of each lane's status is reserved and tied low inside the lane until the metal-only revision drives it, so
# it is held at 0 here, where the register that takes it would otherwise have no clocked arrival.
set_case_analysis 0 [get_pins {g_lane*/stat_[3]}]

source [file join [file dirname [info script]] bzd_top_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set csr [at_mean_arrival csr_clk]

# core_clk ports at 20% of the shift period
set core_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast m_axis_tready scan_en
  test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
  scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_out [get_ports {s_axis_tready m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast m_axis_tuser*
  scan_out*}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# csr_clk ports at 20% of the shift period, chain 15 starting on the register-domain flops
set csr_in [get_ports {csr_req csr_write csr_addr* csr_wdata* scan_in[15]}]
set_input_delay {*}$csr -max 2000 $csr_in
set_input_delay {*}$csr -min 0 $csr_in
set_output_delay {*}$csr -max 2000 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$csr -min 0 [get_ports {csr_ack csr_rdata*}]

# scan_en reaches the scan flops and clock gates of both domains, so it has its budget against csr_clk as well.
set_input_delay {*}$csr -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$csr -min 0 -add_delay [get_ports scan_en]

# The tester drives both clock ports at the shift period from one timing set, so setup between the domains is
# timed at that period, scan_en's included. Their edges are not aligned to a hold margin, so hold is not checked
# between them: while scan_en shifts no flop takes its D input (a capture across the domains is for the pattern
# generator to mask), chain 15 passes from the register domain to the core through a lockup latch that holds its
# data for half a csr_clk period, and scan_en's hold at each domain's flops is checked against that domain's own
# clock above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks csr_clk]
# the other direction, as above
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks core_clk]

# the tester holds both resets inactive while the chains shift
set_case_analysis 1 [get_ports {core_rst_n csr_rst_n}]
