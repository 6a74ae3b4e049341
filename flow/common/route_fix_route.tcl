# The detailed route of route_fix_eco.tcl's changes (see there), on the database in which hold_trunk.py holds the
# clock trunk as special wiring: the router keeps every other wire, and a violation that it leaves fails the stage.
# The trunk's own wires then come back as they were, the spare outputs' pads are drawn again, and the layout is
# filled and written as the final one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_8_fix_held.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
set drc_report $::env(REPORTS_DIR)/6_fix_route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -verbose 1 {*}$additional_args
if {![design_is_routed]} {
  error "fix eco: the design has unrouted nets after the detailed route"
}
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  foreach line [split [read $stream] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $stream
}
if {$violations} {
  error "fix eco: $violations routing violations left, see $drc_report"
}

# the trunk's special wiring goes, and its own wires, which the router did not see, stand again
set rule [$block findNonDefaultRule clock_trunk]
set restored 0
foreach net [$block getNets] {
  if {$rule ne "NULL" && [$net getNonDefaultRule] eq $rule && [$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] eq "NULL"} {
      error "fix eco: the trunk net [$net getName] has no wire"
    }
    incr restored
  }
}
if {$restored == 0} {
  error "fix eco: no held trunk net found"
}
puts "fix eco: $restored trunk nets have their own wires again"

source $::env(POST_DETAIL_ROUTE_TCL)


filler_placement $::env(FILL_CELLS)
check_placement
global_connect

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "fix eco: written"
