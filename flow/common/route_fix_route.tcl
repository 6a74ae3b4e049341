# The detailed route of route_fix_eco.tcl's changes (see there), on the database in which hold_trunk.py holds the
# clock trunk as special wiring: the router keeps every other wire, and a violation that it leaves fails the stage.
# The router drops the held nets' own wires when it writes its result, so hold_trunk.py draws them again.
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
orfs_write_db $::env(RESULTS_DIR)/6_8_fix_routed.odb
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
puts "fix eco: routed"
