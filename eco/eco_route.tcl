source $::env(SCRIPTS_DIR)/load.tcl
load_design a0_final.odb a0_final.sdc
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_plan.tcl]

# routing settings of the flow
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}

log_cmd global_route -start_incremental
source $::env(ECO_PLAN)

# the touched nets are routed again from scratch
set rerouted 0
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# In a routed database the router's pin access sees every wire, and it left a scan-enable pin of the lane without an
# access point (DRT-1231) on a net that the change does not touch. Every signal wire but the clock tree's is therefore
# taken off and detailed routing runs again on the global routes, as in the flow. The clock wires stay as they are.
set cleared 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires of $cleared signal nets taken off"

source_step_tcl PRE DETAIL_ROUTE
set_propagated_clock [all_clocks]
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
