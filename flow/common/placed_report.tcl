# make ... run RUN_SCRIPT=flow/common/placed_report.tcl [REPORT_STAGE=4_cts]
source $::env(SCRIPTS_DIR)/load.tcl
set stage 3_place
if {[info exists ::env(REPORT_STAGE)]} {
  set stage $::env(REPORT_STAGE)
}
load_design $stage.odb $stage.sdc

# the committed functional constraints, with scan_en held at 0 as sign-off holds it
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
}
source $::env(FUNC_SDC)
if {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# slack at each corner, OCV and uncertainty from the SDC
report_worst_slack -max
report_tns -max
report_worst_slack -min
foreach corner $::env(CORNERS) {
  puts "worst setup endpoints, $corner corner"
  report_checks -path_delay max -scenes $corner -group_path_count 5 -endpoint_path_count 1 -format end
}
report_checks -path_delay max -scenes slow -fields {fanout capacitance slew}

# cells by kind and threshold; utilization counts cells, taps and macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 taps 0 macros 0 flops 0 gates 0 L 0 R 0 SL 0]
set cell_area 0.0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set used [expr {$used + $area}]
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match SDF* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    dict incr counts $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
dict for {key value} $counts {
  puts [format "%-8s %8d" $key $value]
}
puts [format "slvt share %.1f%% of cells" [expr {100.0 * [dict get $counts SL] / [dict get $counts cells]}]]
puts [format "cell area %.0f um2, core %.0f um2, utilization %.1f%%" $cell_area $core_area [expr {100.0 * $used / $core_area}]]
