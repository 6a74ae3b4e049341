# The end of the routed ECO of route_fix_eco.tcl (see there): on the routed database with the trunk's own wiring
# drawn again (hold_trunk.py), the spare outputs' pads are drawn again by the flow's own script, the layout is filled
# and connected, and it is written as the final one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_8_fix_restored.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set rule [$block findNonDefaultRule clock_trunk]
set trunk 0
foreach net [$block getNets] {
  if {$rule ne "NULL" && [$net getNonDefaultRule] eq $rule} {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getSWires]]} {
      error "fix eco: the trunk net [$net getName] is not back on its own wiring"
    }
    incr trunk
  }
}
if {$trunk == 0} {
  error "fix eco: no net carries the clock_trunk rule"
}
puts "fix eco: $trunk trunk nets on their own wiring"

source $::env(POST_DETAIL_ROUTE_TCL)
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# timing on the extraction from before the change, the changed nets estimated
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/6_final.odb
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "fix eco: written"
