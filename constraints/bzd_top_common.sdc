# port drivers and loads, the egress consumer being far away
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 10 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tvalid m_axis_tlast m_axis_tuser*}]
set_load 5 [get_ports {s_axis_tready csr_ack csr_rdata* scan_out*}]

# write_timing_model counts the clock port's driver into every arc, so the hand-off views are written without it
if {![info exists ::bzd_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk csr_clk}]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
