# openroad -exit -no_init scripts/check_spares.tcl, with CHECK_ODB naming the final lane or top database
set share_low 3.0
set share_high 4.0
set reach_limit 30.0
set grid_step 1.0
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

proc is_flop {inst} {
  return [regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the clock port that a clock net goes back to through buffers and clock gates
# the port that clocks a net, through buffers, and through clock gates where gates is set; "" otherwise
proc clock_source {net {gates 1}} {
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {$gates && [string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc clean_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc pin_of {inst kind} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {$kind eq "clock" && [$mterm getSigType] eq "CLOCK"} {
      return $iterm
    }
    if {$kind eq "output" && [$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
    if {$kind eq [$mterm getName]} {
      return $iterm
    }
  }
  return ""
}

# what drives a scan input, seen through buffers: a flop, a lockup latch, a scan_in port or a lane's scan_out
proc scan_source {net} {
  for {set depth 0} {$net ne "NULL" && $depth < 50} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[string match scan_in* [$bterm getName]] ? "port" : ""}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_flop $inst] || [regexp {^(DHL|DLL)} [$master getName]]} {
      return "register"
    }
    if {[$master isBlock]} {
      return [expr {[string match scan_out* [[$driver getMTerm] getName]] ? "lane" : ""}]
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[pin_of $inst A] getNet]
  }
  return ""
}

# whether a flop's scan output reaches another scan input, a scan_out port or a lane's scan_in, seen through buffers
proc scan_sink {flop net} {
  set nets [list $net]
  for {set depth 0} {[llength $nets] > 0 && $depth < 50} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {($pin eq "SI" && $inst ne $flop) || ([[$inst getMaster] isBlock] && [string match scan_in* $pin])} {
          return 1
        }
        if {[is_buffer $inst]} {
          lappend next [[pin_of $inst output] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc tied {net} {
  if {$net eq "NULL"} {
    return 0
  }
  if {[$net getSigType] in {POWER GROUND}} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
      return 1
    }
  }
  return 0
}

# largest distance from a row point to its nearest group, with the point where it occurs and the count beyond the
# limit; every argument is in microns
proc reach {rows groups excluded limit} {
  set worst -1.0
  set worst_point {}
  set beyond 0
  set points 0
  foreach row $rows {
    lassign $row x0 x1 y step
    set blocked {}
    foreach box $excluded {
      lassign $box bx0 by0 bx1 by1
      if {$y > $by0 && $y < $by1} {
        lappend blocked [list $bx0 $bx1]
      }
    }
    set reaches {}
    foreach box $groups {
      lassign $box gx0 gy0 gx1 gy1
      set dy [expr {$y < $gy0 ? $gy0 - $y : ($y > $gy1 ? $y - $gy1 : 0.0)}]
      lappend reaches [list $gx0 $gx1 [expr {$dy * $dy}]]
    }
    for {set x $x0} {$x <= $x1} {set x [expr {$x + $step}]} {
      set free 1
      foreach span $blocked {
        if {$x > [lindex $span 0] && $x < [lindex $span 1]} {
          set free 0
          break
        }
      }
      if {!$free} {
        continue
      }
      incr points
      set nearest Inf
      foreach entry $reaches {
        lassign $entry gx0 gx1 dy2
        set dx [expr {$x < $gx0 ? $gx0 - $x : ($x > $gx1 ? $x - $gx1 : 0.0)}]
        set distance [expr {$dx * $dx + $dy2}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      set nearest [expr {sqrt($nearest)}]
      if {$nearest > $limit} {
        incr beyond
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_point [list $x $y]
      }
    }
  }
  return [list $worst $worst_point $beyond $points]
}

set status [catch {
  if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
    error "no readable database in CHECK_ODB"
  }
  read_db $::env(CHECK_ODB)
  set block [ord::get_db_block]
  set level [$block getName]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]

  # spares against every standard cell of the level, spares included, without taps, fill, decap and macros
  set cell_area 0.0
  set spare_area 0.0
  set groups {}
  set unnamed {}
  set excluded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set box [$inst getBBox]
      lappend excluded [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    set name [clean_name $inst]
    if {[regexp {(?:^|/)spare_([A-Za-z0-9]+)_[A-Za-z]+[0-9]+$} $name -> group]} {
      set spare_area [expr {$spare_area + $area}]
      dict lappend groups $group $inst
    } elseif {[regexp {(?:^|/)spare_} $name]} {
      lappend unnamed $name
    }
  }
  if {$cell_area <= 0.0} {
    error "no standard cells in $level"
  }

  report [expr {[llength $unnamed] == 0}] "spare_names $level [llength $unnamed] spare cells outside spare_<group>_<kind><index>"
  set share [expr {100.0 * $spare_area / $cell_area}]
  puts [format "%s: %d groups, spare cells %.1f um2 of %.1f um2 of standard cells" \
    $level [dict size $groups] $spare_area $cell_area]
  report [expr {$share >= $share_low && $share <= $share_high}] \
    [format "spare_share %s %.2f%% (limit %.0f%% to %.0f%%)" $level $share $share_low $share_high]

  # reach from every row point outside macros and blockages
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend excluded [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
      [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
  set group_boxes {}
  dict for {group members} $groups {
    set box {}
    foreach inst $members {
      set cell [$inst getBBox]
      set corners [list [expr {[$cell xMin] / $dbu}] [expr {[$cell yMin] / $dbu}] \
        [expr {[$cell xMax] / $dbu}] [expr {[$cell yMax] / $dbu}]]
      if {$box eq {}} {
        set box $corners
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
          [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
      }
    }
    lappend group_boxes $box
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSpacing]
    set step [expr {max(1, round($grid_step * $dbu / $site)) * $site / $dbu}]
    lappend rows [list [expr {([$box xMin] + $site / 2.0) / $dbu}] [expr {[$box xMax] / $dbu}] \
      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $step]
  }
  if {[llength $rows] == 0} {
    error "no rows in $level"
  }
  if {[llength $group_boxes] == 0} {
    report 0 [format "spare_reach %s no spare groups (limit %.0f um)" $level $reach_limit]
  } else {
    lassign [reach $rows $group_boxes $excluded $reach_limit] worst point beyond points
    if {$points == 0} {
      error "no row point outside macros and blockages in $level"
    }
    report [expr {$beyond == 0}] [format "spare_reach %s %.1f um at (%.1f, %.1f), %d of %d row points beyond (limit %.0f um)" \
      $level $worst {*}$point $beyond $points $reach_limit]
  }

  # Flops in every group, on clock leaves and scan chains. At a level with hardened blocks in two rows, only the
  # groups in the spine between the rows need flops, since no register leaf runs in the margins and channels.
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set band_south [$die yMin]
  set band_north [$die yMax]
  set rows_found 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] <= $middle} {
      set band_south [expr {max($band_south, [$box yMax])}]
      set rows_found [expr {$rows_found | 1}]
    } elseif {[$box yMin] >= $middle} {
      set band_north [expr {min($band_north, [$box yMin])}]
      set rows_found [expr {$rows_found | 2}]
    }
  }
  # Registers on the spare flops' clock without a clock gate between, whose leaves a spare flop can join: a spare
  # flop behind a gate, with its data input tied, keeps an undecided state while the gate is closed, which the
  # equivalence check cannot match (17 such flops on top_r10_repair).
  set flop_reach 20.0
  set spare_clock ""
  dict for {group members} $groups {
    foreach inst $members {
      set clock_pin [pin_of $inst clock]
      if {[is_flop $inst] && $clock_pin ne "" && [$clock_pin getNet] ne "NULL"} {
        set spare_clock [clock_source [$clock_pin getNet]]
        break
      }
    }
    if {$spare_clock ne ""} {
      break
    }
  }
  set registers {}
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {![is_flop $inst] || [regexp {(?:^|/)spare_} [clean_name $inst]]} {
      continue
    }
    set clock_pin [pin_of $inst clock]
    if {$clock_pin eq "" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set net [$clock_pin getNet]
    if {![dict exists $sources [$net getName]]} {
      dict set sources [$net getName] [clock_source $net 0]
    }
    if {[dict get $sources [$net getName]] eq $spare_clock} {
      set box [$inst getBBox]
      lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }

  set without_flop {}
  set exempt 0
  set beyond_leaf 0
  set flops 0
  set gates 0
  set off_leaf {}
  set off_chain {}
  set untied {}
  dict for {group members} $groups {
    set group_flops 0
    foreach inst $members {
      set name [clean_name $inst]
      if {![is_flop $inst]} {
        incr gates
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && ![tied [$iterm getNet]]} {
            lappend untied "$name/[[$iterm getMTerm] getName]"
          }
        }
        continue
      }
      incr flops
      incr group_flops

      set clock_pin [pin_of $inst clock]
      set leaf 0
      if {$clock_pin ne "" && [$clock_pin getNet] ne "NULL" && [clock_source [$clock_pin getNet] 0] ne ""} {
        foreach iterm [[$clock_pin getNet] getITerms] {
          set other [$iterm getInst]
          if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [is_flop $other]
              && ![regexp {(?:^|/)spare_} [clean_name $other]]} {
            set leaf 1
            break
          }
        }
      }
      if {!$leaf} {
        lappend off_leaf $name
      }

      set scan_in [pin_of $inst SI]
      set scan_out [pin_of $inst output]
      if {$scan_in eq "" || $scan_out eq "" || [scan_source [$scan_in getNet]] eq "" || ![scan_sink $inst [$scan_out getNet]]} {
        lappend off_chain $name
      }
    }
    set group_south 1e18
    set group_north -1e18
    set group_west 1e18
    set group_east -1e18
    foreach inst $members {
      set group_south [expr {min($group_south, [[$inst getBBox] yMin])}]
      set group_north [expr {max($group_north, [[$inst getBBox] yMax])}]
      set group_west [expr {min($group_west, [[$inst getBBox] xMin])}]
      set group_east [expr {max($group_east, [[$inst getBBox] xMax])}]
    }
    set centre [expr {($group_south + $group_north) / 2.0}]
    set centre_x [expr {($group_west + $group_east) / 2.0 / $dbu}]
    set centre_y [expr {$centre / $dbu}]
    set near_leaf 0
    foreach register $registers {
      lassign $register x y
      if {abs($x - $centre_x) + abs($y - $centre_y) <= $flop_reach} {
        set near_leaf 1
        break
      }
    }
    if {$rows_found == 3 && ($centre < $band_south || $centre > $band_north)} {
      incr exempt
    } elseif {$group_flops == 0 && $near_leaf} {
      lappend without_flop $group
    } elseif {$group_flops == 0} {
      incr beyond_leaf
    }
  }
  puts "$level: $flops spare flops, $gates spare gates"
  if {[dict size $groups] == 0} {
    foreach figure {spare_group_flops spare_clock spare_scan spare_ties} {
      report 0 "$figure $level no spare groups"
    }
  } else {
    report [expr {[llength $without_flop] == 0 && $spare_clock ne ""}] \
      [format "spare_group_flops %s %d of %d groups within %.0f um of a register on %s without a flop (%d outside the spine, %d beyond) %s" \
        $level [llength $without_flop] [expr {[dict size $groups] - $exempt}] $flop_reach \
        [expr {$spare_clock eq "" ? "no clock" : $spare_clock}] $exempt $beyond_leaf [lrange $without_flop 0 4]]
    report [expr {$flops > 0 && [llength $off_leaf] == 0}] \
      "spare_clock $level [llength $off_leaf] of $flops spare flops off an ungated leaf that clocks other flops [lrange $off_leaf 0 4]"
    report [expr {$flops > 0 && [llength $off_chain] == 0}] \
      "spare_scan $level [llength $off_chain] of $flops spare flops off a scan chain [lrange $off_chain 0 4]"
    report [expr {$gates > 0 && [llength $untied] == 0}] \
      "spare_ties $level [llength $untied] of the inputs of $gates spare gates not tied [lrange $untied 0 4]"
  }
} message]
if {$status} {
  report 0 "spare figures not measured: $message"
}

if {$failures > 0} {
  exit 1
}
exit 0
