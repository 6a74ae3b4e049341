# the flow copies its SDC into the results folder, so the functional
# constraints are sourced from where they stand, as FUNC_SDC names them
if {[info exists ::env(FUNC_SDC)]} {
  source $::env(FUNC_SDC)
} else {
  source [file join [file dirname [file normalize [info script]]] .. .. constraints bzd_top_func.sdc]
}

# scan_en stays free in the flow so that shift paths get hold repair. Its
# setup is left to the shift mode's 10 ns, where sign-off times it, since
# setup repair against the functional period takes the buffers out of its
# long nets.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# The lanes' timing views give their pins no slew limit, so without a limit of
# the design's own the buses to the far lanes were left at 734 ps of slew, and
# after global routing their paths missed setup by 727 ps (top_r1). The flow
# repairs to 280 ps, as in the lane, against the kit's 320 ps.
set_max_transition 280 [current_design]
