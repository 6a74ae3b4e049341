source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_in.odb eco_in.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# the routed layout's own extraction, read for both corners as sign-off reads its one extraction
set spef $::env(RESULTS_DIR)/eco_in.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# cells and connections before the change
set before_master [dict create]
set before_location [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
  dict set before_location [$inst getName] [$inst getLocation]
}
set before_pins [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  dict set before_pins [$net getName] [lsort $pins]
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
remove_fillers
log_cmd global_route -start_incremental

# The routed wires carry more slew than global routing estimated (scan_en's
# nets 360 ps against 320 in top_r5). Nets under case analysis, test_mode's
# and those from the lanes' reserved status bit, are repaired with their case
# lifted, since repair leaves constant nets alone and the status bit becomes
# live in the metal-only revision, which can add no buffer.
set constant_pins [concat [get_ports -quiet test_mode] [get_pins -quiet {g_lane*/stat_[3]}]]
unset_case_analysis $constant_pins
repair_design_helper
set_case_analysis 0 $constant_pins

repair_timing_helper -setup
repair_timing_helper -hold

# only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# every net with a new, resized or moved pin is routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName]
      && [dict get $before_location $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [lsort $pins]} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

source_step_tcl PRE DETAIL_ROUTE

# The router computes pin access with every kept wire in place, and can find
# none for an untouched pin beside a new cell (DRT-1231, on a scan enable pin
# in top_r7). The wires of every net on that pin's cell then go as well, and
# routing starts again.
set route_log $::env(REPORTS_DIR)/eco_route.log
for {set attempt 1} {1} {incr attempt} {
  file delete -force $route_log
  set route [list detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log -droute_end_iter 64 -verbose 1]
  set failed [catch {tee -file $route_log $route} message]
  if {!$failed} {
    break
  }
  set stream [open $route_log]
  set text [read $stream]
  close $stream
  if {$attempt >= 10 || ![regexp {Pin (\S+)/[^/\s]+ does not have access point} $text -> inst_name]} {
    error "eco: detailed routing failed: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name for the pin without access"
  }
  set opened 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr opened
    }
  }
  puts "eco: $inst_name has a pin without access, so the wires of its $opened nets go too (attempt $attempt)"
}
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
