# CHECK_ODB names the placed lane; the settings are DESIGN_CONFIG's unless CHECK_CONFIG is given
set db_file $::env(CHECK_ODB)
if {[info exists ::env(CHECK_CONFIG)]} {
  set config_file $::env(CHECK_CONFIG)
} else {
  set config_file $::env(DESIGN_CONFIG)
}

# utilization band around the specification's 52%
set utilization_target 52.0
set utilization_band 6.0
set halo 2.0
set pin_channel 10.0
set pin_layer M5
set group_order {load scan rst ctl clk stat done out}

set failures 0

proc report {ok text} {
  global failures
  if {$ok} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set status [catch {
  # flow settings
  set settings {}
  set config [open $config_file]
  foreach line [split [read $config] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
      dict set settings $key $value
    }
  }
  close $config

  proc setting {key} {
    global settings
    if {[dict exists $settings $key]} {
      return [dict get $settings $key]
    }
    return ""
  }

  foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} expected {M2 M5} {
    report [expr {[setting $key] eq $expected}] "routing layer $key is [setting $key], expected $expected"
  }
  set clock_bottom [setting MIN_CLK_ROUTING_LAYER]
  report [expr {$clock_bottom in {M2 M3 M4 M5}}] "clock routing starts on $clock_bottom, inside M2 to M5"
  set chains_setting [setting SCAN_CHAINS]
  report [expr {$chains_setting == 8}] "SCAN_CHAINS is $chains_setting, expected 8"

  read_db $db_file
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # no supply or signal shape above the top layer
  set top_level [[$tech findLayer M5] getRoutingLevel]
  set high_shapes 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
          incr high_shapes
        }
      }
    }
  }
  report [expr {$high_shapes == 0}] "$high_shapes supply shapes above M5"

  # utilization of cells, taps and macros over the core
  set used 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    set used [expr {$used + double([$box getDX]) * [$box getDY]}]
  }
  set utilization [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]
  report [expr {abs($utilization - $utilization_target) <= $utilization_band}] \
    [format "utilization %.1f%%, band %.0f%% to %.0f%%" $utilization \
      [expr {$utilization_target - $utilization_band}] [expr {$utilization_target + $utilization_band}]]

  # macros: inside the core, apart by the halo, a clear channel before the pins
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  report [expr {[llength $macros] == 13}] "[llength $macros] macros, expected 13"

  proc pin_side {inst} {
    set box [$inst getBBox]
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin_box [$iterm getBBox]
      set sum [expr {$sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      incr count
    }
    if {$count == 0} {
      return none
    }
    if {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0} {
      return west
    }
    return east
  }

  proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
  }

  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    dict set boxes [$inst getName] [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_x0 core_y0 core_x1 core_y1
  foreach inst $macros {
    set name [$inst getName]
    lassign [dict get $boxes $name] x0 y0 x1 y1
    set inside [expr {$x0 >= $core_x0 - 1e-6 && $y0 >= $core_y0 - 1e-6 && $x1 <= $core_x1 + 1e-6 && $y1 <= $core_y1 + 1e-6}]
    set crowded {}
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set grown [list [expr {$x0 - $halo + 1e-3}] [expr {$y0 - $halo + 1e-3}] [expr {$x1 + $halo - 1e-3}] [expr {$y1 + $halo - 1e-3}]]
      if {[overlaps $grown [dict get $boxes [$other getName]]]} {
        lappend crowded [$other getName]
      }
    }
    set side [pin_side $inst]
    if {$side eq "west"} {
      set channel [list [expr {$x0 - $pin_channel}] $y0 $x0 $y1]
    } else {
      set channel [list $x1 $y0 [expr {$x1 + $pin_channel}] $y1]
    }
    set blocked [expr {[lindex $channel 0] < $core_x0 - 1e-6 || [lindex $channel 2] > $core_x1 + 1e-6}]
    foreach other $macros {
      if {$other ne $inst && [overlaps $channel [dict get $boxes [$other getName]]]} {
        set blocked 1
      }
    }
    report [expr {$inside && [llength $crowded] == 0}] "macro $name inside the core, $halo um from other macros"
    report [expr {!$blocked}] "macro $name [$inst getOrient] has its pins to the $side with a clear $pin_channel um channel"
  }

  # orientation by role: side columns face inward, banks alternate in pairs,
  # and the count memory faces the last bank
  set core_middle [expr {($core_x0 + $core_x1) / 2.0}]
  set row {}
  foreach inst $macros {
    lassign [dict get $boxes [$inst getName]] x0 y0 x1 y1
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set expected [expr {$x0 < $core_middle ? "east" : "west"}]
      report [expr {[pin_side $inst] eq $expected}] "side macro [$inst getName] has its pins to the $expected, inward"
    } else {
      report [expr {abs($y0 - $core_y0) < 0.5}] "row macro [$inst getName] stands on the south edge"
      lappend row [list $x0 $inst]
    }
  }
  set previous ""
  set row [lsort -real -index 0 $row]
  foreach entry $row {
    set inst [lindex $entry 1]
    if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
      set last [expr {$inst eq [lindex $row end 1]}]
      report [expr {$last && [pin_side $inst] eq "west"}] "count memory [$inst getName] ends the row with its pins to the west"
      continue
    }
    set expected [expr {$previous eq "east" ? "west" : "east"}]
    report [expr {[pin_side $inst] eq $expected}] "bank [$inst getName] has its pins to the $expected, facing its pair"
    set previous $expected
  }

  # no row inside a macro halo, and a soft blockage over every pin channel
  set rows_in_halo 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set span [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    foreach name [dict keys $boxes] {
      lassign [dict get $boxes $name] x0 y0 x1 y1
      set keep_out [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
      if {[overlaps $span $keep_out]} {
        incr rows_in_halo
      }
    }
  }
  report [expr {$rows_in_halo == 0}] "$rows_in_halo rows inside a $halo um macro halo"

  set soft {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend soft [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set open_channels {}
  foreach inst $macros {
    lassign [dict get $boxes [$inst getName]] x0 y0 x1 y1
    if {[pin_side $inst] eq "west"} {
      set probe [list [expr {$x0 - 1.0}] [expr {($y0 + $y1) / 2.0}]]
    } else {
      set probe [list [expr {$x1 + 1.0}] [expr {($y0 + $y1) / 2.0}]]
    }
    lassign $probe px py
    set covered 0
    foreach box $soft {
      lassign $box bx0 by0 bx1 by1
      if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend open_channels [$inst getName]
    }
  }
  report [expr {[llength $open_channels] == 0}] "[llength $open_channels] pin channels without a soft blockage"

  # pins: all on the north edge on M5, clk at the centre, groups in order
  set wrong_side {}
  set sequence {}
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
    if {[$box yMax] != [$die yMax] || [$layer getName] ne $pin_layer} {
      lappend wrong_side [$bterm getName]
    }
    regexp {^([a-z]+)} [$bterm getName] -> group
    if {$group eq "test"} {
      set group scan
    }
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] $group [$bterm getName]]
  }
  report [expr {[llength $wrong_side] == 0}] "[llength $wrong_side] signal pins off the north edge or off $pin_layer"
  foreach entry [lsort -integer -index 0 $pins] {
    set group [lindex $entry 1]
    if {[lindex $sequence end] ne $group} {
      lappend sequence $group
    }
    if {[lindex $entry 2] eq "clk"} {
      set clock_x [um [lindex $entry 0]]
    }
  }
  set die_middle [expr {[um [$die xMax]] / 2.0}]
  report [expr {abs($clock_x - $die_middle) < 1.0}] [format "clk at x %.2f um, edge centre %.2f um" $clock_x $die_middle]
  report [expr {$sequence eq $group_order}] "pin groups west to east: $sequence"

  # scan: trace every chain from its input port to its output port
  proc next_stage {net} {
    set found {}
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[$iterm isInputSignal] && ([string match BUF* $master] || [string match HB* $master])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend found {*}[next_stage [$output getNet]]
          }
        }
      }
    }
    return $found
  }

  set complete 0
  set flops_on_chains 0
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set ending ""
    if {$port ne "NULL"} {
      set net [$port getNet]
      while {$length < 100000} {
        set stages [next_stage $net]
        if {[llength $stages] != 1} {
          set ending "branches to [llength $stages] places after $length flops"
          break
        }
        lassign [lindex $stages 0] kind object
        if {$kind eq "port"} {
          set ending $object
          break
        }
        incr length
        set net [[$object findITerm QN] getNet]
      }
    }
    set ok [expr {$ending eq "scan_out\[$chain\]"}]
    if {$ok} {
      incr complete
      incr flops_on_chains $length
    }
    report $ok "scan chain $chain: $length flops, ends at $ending"
  }
  set flops 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]]} {
      incr flops
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      incr plain
    }
  }
  report [expr {$complete == 8}] "$complete complete scan chains, expected 8"
  report [expr {$flops_on_chains == $flops && $plain == 0}] "$flops_on_chains of $flops scan flops on chains, $plain flops without scan"
} message]
if {$status} {
  report 0 "check stopped: $message"
}

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
