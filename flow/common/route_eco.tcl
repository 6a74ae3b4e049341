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

# cells before the change
set before_master [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
remove_fillers

# A clock net's pins and their places, to tell after the repair which clock
# nets it changed
proc eco_clock_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list [$bterm getName]]
  }
  return [lsort $pins]
}
set keep_clock_wires [expr {[env_var_exists_and_non_empty ECO_KEEP_CLOCK_WIRES] && $::env(ECO_KEEP_CLOCK_WIRES)}]
set clock_before [dict create]
if {$keep_clock_wires} {
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set clock_before [$net getName] [eco_clock_signature $net]
    }
  }
}

# the level's own work on the routed extraction before the repair
if {[env_var_exists_and_non_empty ECO_PRE_REPAIR_TCL]} {
  source $::env(ECO_PRE_REPAIR_TCL)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
}

# The routed wires carry more slew than global routing estimated (scan_en's
# nets 360 ps against 320 in top_r5). Nets under case analysis, test_mode's
# and those from the lanes' reserved status bit, are repaired with their case
# lifted, since repair leaves constant nets alone and the status bit becomes
# live in the metal-only revision, which can add no buffer.
set constant_pins [concat [get_ports -quiet test_mode] [get_pins -quiet {g_lane*/stat_[3]}]]
unset_case_analysis $constant_pins
if {[env_var_exists_and_non_empty ECO_SLEW_MARGIN]} {
  set ::env(SLEW_MARGIN) $::env(ECO_SLEW_MARGIN)
}
repair_design_helper
set_case_analysis 0 $constant_pins

# The repair keeps the margins of the routed stage, which a second routing
# moves by a few ps only.
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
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

# Every signal wire goes, and the repaired netlist is routed again from a
# new global route by the flow's own detailed routing step, which reads the
# result as its 5_1_grt database. Routing only the changed nets kept the other
# wires but did not converge on top_r7: the router found no access point for
# untouched pins beside new cells (DRT-1231), and after 64 iterations 1,574
# violations remained in the west margin beside lane 0.
# With ECO_KEEP_CLOCK_WIRES, a clock net whose pins neither changed nor moved
# keeps its wires, and the detailed router, which reads them as routed, leaves
# them as they are unless they break a rule: on top_r10 a second routing of
# every clock net moved the register groups that the stage had just balanced
# on the routed extraction, and setup missed by 47.7 ps where the repair had
# met it with 11.4 ps to spare.
set opened 0
set kept 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  if {$keep_clock_wires && [$net getSigType] eq "CLOCK" && [dict exists $clock_before [$net getName]]
      && [dict get $clock_before [$net getName]] eq [eco_clock_signature $net]} {
    incr kept
    continue
  }
  odb::dbWire_destroy [$net getWire]
  incr opened
}
puts "eco: wires of $opened nets taken off, $kept unchanged clock nets keep theirs"
log_cmd pin_access
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
