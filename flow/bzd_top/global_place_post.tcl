# spare flops join the chains, so the spares come first
set top_folder [file dirname [file normalize [info script]]]
source [file join $top_folder .. common spares.tcl]
source [file join $top_folder scan_stitch.tcl]
