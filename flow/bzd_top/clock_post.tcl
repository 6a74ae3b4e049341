set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir clock_lockups.tcl]
source [file join $flow_dir clock_balance.tcl]
source [file join $flow_dir .. common cts_post.tcl]
