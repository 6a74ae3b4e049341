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
set counts [dict create cells 0 taps 0 macros 0 flops 0 gates 0 buffers 0 ties 0 L 0 R 0 SL 0]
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
  if {[string match BUF* $name]} {
    dict incr counts buffers
  }
  if {[string match TIE* $name]} {
    dict incr counts ties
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

# at the top, cells and taps in the spine, the channels and the margins
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bzd_lane"} {
    lappend lane_boxes [$inst getBBox]
  }
}
if {[llength $lane_boxes] > 0} {
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set spine_south [$core yMin]
  set spine_north [$core yMax]
  foreach box $lane_boxes {
    if {[$box yMax] < $middle} {
      set spine_south [expr {max($spine_south, [$box yMax])}]
    } else {
      set spine_north [expr {min($spine_north, [$box yMin])}]
    }
  }
  set regions [dict create spine 0.0 channel 0.0 margin 0.0]
  set region_cells [dict create spine 0 channel 0 margin 0]
  set region_taps [dict create spine 0 channel 0 margin 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$y > $spine_south && $y < $spine_north} {
      set region spine
    } else {
      set region margin
      foreach left $lane_boxes {
        foreach right $lane_boxes {
          if {[$right xMin] > [$left xMax] && [$right xMin] - [$left xMax] < 50 * $dbu
              && $x > [$left xMax] && $x < [$right xMin] && $y > [$left yMin] && $y < [$left yMax]} {
            set region channel
          }
        }
      }
    }
    dict set regions $region [expr {[dict get $regions $region] + $area}]
    if {[string match TAPCELL* [$master getName]]} {
      dict incr region_taps $region
    } else {
      dict incr region_cells $region
    }
  }
  set spine_area [expr {double([$core dx]) * ($spine_north - $spine_south) / $dbu / $dbu}]
  puts [format "spine %.2f um high, %.0f um2, utilization %.1f%%" [expr {($spine_north - $spine_south) / double($dbu)}] \
    $spine_area [expr {100.0 * [dict get $regions spine] / $spine_area}]]
  foreach region {spine channel margin} {
    puts [format "%-8s %6d cells %6d taps %8.0f um2" $region [dict get $region_cells $region] \
      [dict get $region_taps $region] [dict get $regions $region]]
  }
}
