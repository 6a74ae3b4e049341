# openroad -exit -no_init scripts/check_area.tcl, with CHECK_ODB naming the final lane or top database

# the specification gives the lane's utilization as a whole percent, so any figure that rounds to 52% passes
set utilization_low 51.5
set utilization_high 52.5
set channel_limit 12.0
set failures 0

proc report {ok text} {
  global failures
  if {$ok} {
    puts "PASS [string trimright $text]"
  } else {
    puts "FAIL [string trimright $text]"
    incr failures
  }
}

set status [catch {
  if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    error "no readable database in CHECK_ODB"
  }
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set level [$block getName]
  set dbu [$block getDbUnitsPerMicron]

  if {$level eq "bzd_lane"} {
    # cells with taps and spares, and macros, over the core; fill and decap are left out
    set cell_area 0.0
    set tap_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
      } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
      } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
      }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    if {$core_area <= 0.0 || $cell_area <= 0.0} {
      error "empty core or no cells in $level"
    }
    puts [format "%s: cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2" \
      $level $cell_area $tap_area $macro_area $core_area]
    set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
    report [expr {$utilization >= $utilization_low && $utilization < $utilization_high}] \
      [format "utilization %s %.2f%% (target 52%%, band %.1f%% to %.1f%%)" \
        $level $utilization $utilization_low $utilization_high]
  } elseif {$level eq "bzd_top"} {
    # plain channels between lanes that stand side by side in a row
    set lanes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "bzd_lane"} {
        set box [$inst getBBox]
        lappend lanes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [string map {\\ ""} [$inst getName]]]
      }
    }
    if {[llength $lanes] == 0} {
      error "no bzd_lane instance in $level"
    }
    set widths {}
    set lanes [lsort -integer -index 0 $lanes]
    foreach lane $lanes {
      lassign $lane x0 y0 x1 y1 name
      set nearest ""
      foreach other $lanes {
        lassign $other ox0 oy0 ox1 oy1 other_name
        if {$other_name eq $name || $ox0 < $x0 || $oy0 >= $y1 || $oy1 <= $y0} {
          continue
        }
        if {$nearest eq "" || $ox0 < [lindex $nearest 0]} {
          set nearest $other
        }
      }
      if {$nearest eq ""} {
        continue
      }
      set width [expr {double([lindex $nearest 0] - $x1) / $dbu}]
      puts [format "channel %s to %s: %.3f um" $name [lindex $nearest 4] $width]
      lappend widths $width
    }
    if {[llength $widths] == 0} {
      error "no two lanes of $level stand side by side"
    }
    set widest [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    report [expr {$widest <= $channel_limit + 0.5 / $dbu && $narrowest > 0.0}] \
      [format "channel_width %s %.3f um widest, %.3f um narrowest, %d channels (limit %.0f um)" \
        $level $widest $narrowest [llength $widths] $channel_limit]
  } else {
    error "$level is neither bzd_lane nor bzd_top"
  }
} message]
if {$status} {
  report 0 "area figures not measured: $message"
}

if {$failures > 0} {
  exit 1
}
exit 0
