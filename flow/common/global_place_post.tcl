# spare flops join the chains, so the spares come first
set hook_folder [file dirname [file normalize [info script]]]
source [file join $hook_folder spares.tcl]
source [file join $hook_folder scan_stitch.tcl]
