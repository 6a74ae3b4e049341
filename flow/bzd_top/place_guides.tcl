# the placer pulls the reset synchronizers towards the reset pins at the
# southwest corner, which leaves the gates on s_axis_tready and
# m_axis_tvalid far from their pins, so each synchronizer is fixed beside the
# ports that it gates
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

proc fix_beside {insts target_x} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set row NULL
  set distance 1e18
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box xMin] > $target_x || [$box xMax] < $target_x + 4000} {
      continue
    }
    if {abs([$box yMin] - $middle) < $distance} {
      set row $candidate
      set distance [expr {abs([$box yMin] - $middle)}]
    }
  }
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (($target_x - $origin) / $site_width) * $site_width}]
  set y [[$row getBBox] yMin]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
}

proc matching {pattern} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend insts $inst
    }
  }
  if {[llength $insts] == 0} {
    error "no instance matches $pattern"
  }
  return $insts
}

fix_beside [matching u_core_reset.*] [expr {[$die xMin] + round(8.0 * $dbu)}]

# The egress synchronizer's output passes one gate, the test-mode bypass, on
# its way to m_axis_tvalid and s_axis_tready. The bypass also reads test_mode,
# whose loads lie at the west end, and the placer put it 350 um west of the
# synchronizer, so that m_axis_tvalid missed setup by 133 ps at global routing
# (top_r11). The gates that the synchronizer drives are fixed beside it.
set egress_sync [matching u_egress_reset.*]
set egress_gates {}
foreach inst $egress_sync {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      set gate [$load getInst]
      if {[$load isInputSignal] && $gate ni $egress_sync && $gate ni $egress_gates
          && ![[$gate getMaster] isSequential]} {
        lappend egress_gates $gate
      }
    }
  }
}
fix_beside [concat $egress_sync $egress_gates] [expr {[$die xMax] - round(12.0 * $dbu)}]
puts "place guides: [llength $egress_sync] egress synchronizer cells and [llength $egress_gates] gates that they drive fixed"

# unit regions along the spine, from the data flow: registers and scanner at
# the west end beside their pins, each merge column stage over its lanes'
# output and completion pins, the end stage and the CRC combine at the east
# end beside the egress pins; each span is sized in the specification
set lane_souths {}
set lane_norths {}
set lane_wests {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bzd_lane"} {
    set box [$inst getBBox]
    lappend lane_souths [$box yMin]
    lappend lane_norths [$box yMax]
    lappend lane_wests [$box xMin]
  }
}
set lane_wests [lsort -integer -unique $lane_wests]
set spine_south [expr {[lindex [lsort -integer $lane_norths] 0] + $dbu}]
set spine_north [expr {[lindex [lsort -integer $lane_souths] end] - $dbu}]
set core [$block getCoreArea]
set west [$core xMin]
set east [$core xMax]

# middle of the lane's out_ and done_ pins, from its abstract
set pin_xs {}
foreach mterm [[[ord::get_db] findMaster bzd_lane] getMTerms] {
  if {[string match out_* [$mterm getName]] || [string match done_* [$mterm getName]]} {
    set box [$mterm getBBox]
    lappend pin_xs [$box xMin] [$box xMax]
  }
}
set pin_xs [lsort -integer $pin_xs]
set pin_middle [expr {([lindex $pin_xs 0] + [lindex $pin_xs end]) / 2}]

proc span {from width} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {round($from)}] [expr {round($from + $width * $dbu)}]]
}

# Column stages 50 um long centred over their lanes' output pins, which the
# east column, mirrored in y, has on its west half. The end stage takes the
# spine from there to the east edge, and the combine stands west of the last
# column stage.
set column_length 50.0
set combine_length 56.0
set lane_width [[[ord::get_db] findMaster bzd_lane] getWidth]
foreach column {0 1 2} {
  set pins [expr {$pin_middle}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bzd_lane" && [[$inst getBBox] xMin] == [lindex $lane_wests $column]
        && [$inst getOrient] in {MY R180}} {
      set pins [expr {$lane_width - $pin_middle}]
    }
  }
  set column_west($column) [expr {[lindex $lane_wests $column] + $pins - $column_length / 2.0 * $dbu}]
}
set end_west [expr {$column_west(2) + $column_length * $dbu}]
set end_length [expr {($east - $end_west) / double($dbu)}]
set combine_west [expr {$column_west(2) - $combine_length * $dbu}]

# unit, instance patterns (names without escapes, brackets escaped for
# string match), west and east edge in database units
set units [list \
  registers [list u_regs/* u_bridge.* u_csr_reset.*] {*}[span $west 14.0] \
  scanner [list u_scanner/*] {*}[span [expr {$west + 14.0 * $dbu}] 86.0] \
  dispatch [list u_dispatch/*] {*}[span [expr {$west + 100.0 * $dbu}] 12.0] \
  column0 [list {g_column\[0\].u_column/*}] {*}[span $column_west(0) $column_length] \
  column1 [list {g_column\[1\].u_column/*}] {*}[span $column_west(1) $column_length] \
  column2 [list {g_column\[2\].u_column/*}] {*}[span $column_west(2) $column_length] \
  combine [list u_combine/*] {*}[span $combine_west $combine_length] \
  end [list u_merge_end/*] {*}[span $end_west $end_length]]

# Inclusive regions hold their own cells in and leave the rest free to
# enter, so repair and clock buffers, which join no group, still find room
# in the spine; an exclusive fence would stop the placer (GPL-0301).
foreach {unit patterns from to} $units {
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $from $spine_south $to $spine_north
  set group [odb::dbGroup_create $region $unit]
  set members 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "no instance matches the $unit patterns $patterns"
  }
  puts [format "place guides: %s, %d cells in x %.1f to %.1f um" $unit $members \
    [expr {$from / double($dbu)}] [expr {$to / double($dbu)}]]
}
