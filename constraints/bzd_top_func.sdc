create_clock -name core_clk -period 1176 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
create_clock -name csr_clk -period 5000 [get_ports csr_clk]
set_clock_uncertainty -setup 35 [get_clocks csr_clk]
set_clock_uncertainty -hold 10 [get_clocks csr_clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]
# test mode is off, which puts the reset synchronizers back in the reset paths
set_case_analysis 0 [get_ports test_mode]
# Bit 3 of each lane's status is reserved and tied low inside the lane until the metal-only revision drives it, so
# it is held at 0 here, where the register that takes it would otherwise have no clocked arrival.
set_case_analysis 0 [get_pins {g_lane*/stat_[3]}]

source [file join [file dirname [info script]] bzd_top_common.sdc]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set csr [at_mean_arrival csr_clk]

# ingress
set ingress_in [get_ports {s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 530 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in
set_output_delay {*}$core -max 530 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# egress
set egress_out [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_input_delay {*}$core -max 590 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core -max 590 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# core test ports
set core_test_in [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -max 235 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max 235 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# register port
set register_in [get_ports {csr_req csr_write csr_addr* csr_wdata*}]
set_input_delay {*}$csr -max 2000 $register_in
set_input_delay {*}$csr -min 0 $register_in
set_output_delay {*}$csr -max 2000 [get_ports {csr_ack csr_rdata*}]
set_output_delay {*}$csr -min 0 [get_ports {csr_ack csr_rdata*}]

# chain 15 starts on the register-domain flops
set_input_delay {*}$csr -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$csr -min 0 [get_ports {scan_in[15]}]

# Every path between the clocks is a synchronizer input or held address, data or read data, so it is bounded at one
# core period instead of being timed on unrelated edges.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks csr_clk]
# the clocks have no fixed phase, so a hold check between them means nothing
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks csr_clk]
# crossings into the core domain, bounded as above
set_max_delay 1176 -ignore_clock_latency -from [get_clocks csr_clk] -to [get_clocks core_clk]
# no fixed phase, as above
set_false_path -hold -from [get_clocks csr_clk] -to [get_clocks core_clk]

# the resets are asserted asynchronously, so their paths get the same bound as the crossings
set_max_delay 1176 -ignore_clock_latency -from [get_ports {core_rst_n csr_rst_n}]
# an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n csr_rst_n}]
