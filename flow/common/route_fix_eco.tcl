# The last slew and hold misses of a routed layout, mended by new cells that are routed among the kept wires. A
# repair round (route_eco.tcl) ends with a new routing of every signal net, which can leave a few long nets over the
# slew limit and a few hold misses; on the top of commit 5ba646d, two lane inputs of the dispatcher's load_seq bus
# at 365 ps (one BUFx6f over about 150 um of wire, so no Vt swap serves) and 8.7 ps of hold at FF.
#
# On the layout's own extraction, read for both corners:
# - a net with an input pin over the slew limit less its margin at SS, and its driver farther than ECO_FIX_SPAN um
#   from that pin, gets a buffer halfway between the driver and the far pins, driving those pins; a nearer miss is
#   left to slew_vt_eco.tcl, which swaps its driver's Vt;
# - hold is repaired with ECO_HOLD_MARGIN and setup kept with ECO_SETUP_MARGIN.
# Only new cells move in legalization. The nets of new and changed cells lose their wires and get new guides from an
# incremental global route, and the database goes as 6_8_fix_grt.odb to hold_trunk.py, which holds the clock trunk
# as special wiring, and to route_fix_route.tcl, whose detailed router routes them among the kept wires;
# hold_trunk.py then draws the trunk's own wiring again and route_fix_finish.tcl completes the layout.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set limit [expr {$::env(ECO_VT_SLEW_LIMIT) * (1.0 - $::env(ECO_VT_SLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

proc slew_misses {} {
  with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> pin slew]} {
      lappend pins [list $pin $slew]
    }
  }
  return $pins
}

# the centre of an instance pin, in database units
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set before_master [dict create]
foreach inst [$block getInsts] {
  dict set before_master [$inst getName] [[$inst getMaster] getName]
}

if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
remove_fillers
global_route -start_incremental

# far slew misses, grouped by net
set dbu [$block getDbUnitsPerMicron]
set span [expr {$::env(ECO_FIX_SPAN) * $dbu}]
set far [dict create]
set misses [slew_misses]
puts "fix eco: [llength $misses] pins over [format %.1f $limit] ps"
foreach miss $misses {
  lassign $miss name slew
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [get_property $pin direction] ne "input"} {
    puts "fix eco: $name ($slew ps) is no input pin of a cell, left to the Vt swaps"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq ""} {
    puts "fix eco: $name ($slew ps) has no cell driver, left to the Vt swaps"
    continue
  }
  lassign [iterm_centre $driver] dx dy
  lassign [iterm_centre $iterm] lx ly
  set distance [expr {abs($dx - $lx) + abs($dy - $ly)}]
  if {$distance <= $span} {
    puts "fix eco: $name ($slew ps) lies [format %.1f [expr {double($distance) / $dbu}]] um from its driver, left\
      to the Vt swaps"
    continue
  }
  dict lappend far [$net getName] $name
}
set buffered 0
dict for {name pin_names} $far {
  set net [$block findNet $name]
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      lassign [iterm_centre $candidate] dx dy
    }
  }
  set sx 0
  set sy 0
  set pins {}
  foreach pin_name $pin_names {
    set pin [get_pins $pin_name]
    lassign [iterm_centre [sta::sta_to_db_pin $pin]] lx ly
    set sx [expr {$sx + $lx}]
    set sy [expr {$sy + $ly}]
    lappend pins $pin
  }
  set sta_net [get_nets -of_objects [lindex $pins 0]]
  set n [llength $pins]
  set x [expr {($dx + $sx / $n) / 2.0 / $dbu}]
  set y [expr {($dy + $sy / $n) / 2.0 / $dbu}]
  set buffer_name eco_fix_slew_$buffered
  insert_buffer -buffer_cell $::env(ECO_FIX_BUFFER) -net $sta_net -load_pins $pins \
    -location [list $x $y] -buffer_name $buffer_name -net_name ${buffer_name}_net
  puts "fix eco: $buffer_name ($::env(ECO_FIX_BUFFER)) at ([format %.1f $x], [format %.1f $y]) um on $name for\
    [llength $pins] pins: [lmap pin $pins {get_full_name $pin}]"
  incr buffered
}

set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
set ::env(HOLD_SLACK_MARGIN) $::env(ECO_HOLD_MARGIN)
repair_timing_helper -hold

# only new and resized cells move in legalization
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_master $name] && [dict get $before_master $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# the nets of new and changed cells lose their wires
set added 0
set resized 0
set opened 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_master $name]} {
    incr added
  } elseif {[dict get $before_master $name] ne [[$inst getMaster] getName]} {
    incr resized
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr opened
    }
  }
}
puts "fix eco: $buffered slew buffers, $added cells added and $resized resized in all, wires of $opened nets taken off"
global_route -end_incremental

# The spare outputs' pads, which the flow draws after its detailed route (POST_DETAIL_ROUTE_TCL, spare_pads.tcl), are
# taken off with their one-pin nets here, since the detailed router otherwise looks for an access point on those
# pins and stops (DRT-1231 on spare_g85_inv0/Y of top_r17), and the same script draws them again after the route.
set spare_nets 0
foreach inst [$block getInsts] {
  if {![string match spare_g* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getITerms]] != 1
        || [llength [$net getBTerms]] != 0} {
      continue
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $inst setDoNotTouch $held
    odb::dbNet_destroy $net
    incr spare_nets
  }
}
puts "fix eco: $spare_nets spare output nets taken off with their pads"

orfs_write_db $::env(RESULTS_DIR)/6_8_fix_grt.odb
# the held trunk's wiring, which hold_trunk.py draws again after the route
write_def $::env(RESULTS_DIR)/6_8_fix_grt.def
puts "fix eco: edited"
