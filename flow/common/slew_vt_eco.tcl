# The last slew misses of a routed layout, mended by Vt swaps that keep every wire. With ECO_VT_WRITE = 1 the layout
# is written whether or not a swap was made, for a stage that changed its wires ahead of this script (whose
# extraction extract_final.tcl writes in a session of its own). A round of the repair stage ends
# with a new detailed route, which can leave a few pins over the slew limit (top_r16: one net, an RVT INVx1 over 76
# um of wire, 327.6 ps at SS against 320). Here the driver of each net with a pin over the limit less the margin, at
# the slow corner on the layout's own extraction, takes the SLVT cell of the same size and footprint, so that the
# routing stays as it is and only the GDS is written again. A pin that no swap can serve (a port, a macro, a driver
# already SLVT) fails the stage, as does a miss left after the swaps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set limit [expr {$::env(ECO_VT_SLEW_LIMIT) * (1.0 - $::env(ECO_VT_SLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# instance pins over the limit at the slow corner, from the checker's report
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

set swapped {}
set kept {}
for {set round 1} {$round <= 3} {incr round} {
  set misses [slew_misses]
  puts "vt eco: round $round, [llength $misses] pins over [format %.1f $limit] ps"
  if {[llength $misses] == 0} {
    break
  }
  set changed 0
  foreach miss $misses {
    lassign $miss name slew
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      # ports are judged at the boundary, not here
      puts "vt eco: $name is a port, left to the boundary's own check"
      continue
    }
    set driver ""
    foreach candidate [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      set driver $candidate
    }
    if {$driver eq ""} {
      error "vt eco: no driver of $name"
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    set master [[$inst getMaster] getName]
    if {[dict exists $swapped [$inst getName]]} {
      continue
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavor]} {
      # within the limit but not its margin, a pin without a faster driver stays
      if {$slew > $::env(ECO_VT_SLEW_LIMIT)} {
        error "vt eco: $name at $slew ps stays over the limit, and its driver [$inst getName] ($master) has no\
          faster flavor"
      }
      dict set kept $name $slew
      continue
    }
    set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$faster eq "NULL"} {
      error "vt eco: no SLVT twin of $master for [$inst getName]"
    }
    $inst swapMaster $faster
    dict set swapped [$inst getName] [list $master ${base}_ASAP7_75t_SL $name]
    puts "vt eco: [$inst getName] from $master to ${base}_ASAP7_75t_SL for $name"
    incr changed
  }
  if {$changed == 0} {
    break
  }
}
# Setup near the limit, mended the same way: sign-off's own extraction and port budgets read some paths worse than
# this session (top_r17: m_axis_tready to a clock gate's enable at -2.0 ps there, +38.9 ps here).
# With ECO_VT_SETUP_MARGIN (ps), each endpoint under it at the slow corner has the logic cells of its worst path
# taken to SLVT, the hold buffers and registers aside; hold must stay at or above 0.
# the logic cells of each end's worst path to SLVT; the path ends of one search are read before the next search
proc setup_swaps {ends} {
  global swapped
  set count 0
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      set master [[$inst getMaster] getName]
      if {[string match hold* [$inst getName]] || [dict exists $swapped [$inst getName]]} {
        continue
      }
      if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base flavor] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} $base]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
      if {$faster eq "NULL"} {
        continue
      }
      set endpoint [get_full_name [get_property $end endpoint]]
      $inst swapMaster $faster
      dict set swapped [$inst getName] [list $master ${base}_ASAP7_75t_SL setup]
      puts "vt eco: [$inst getName] from $master to ${base}_ASAP7_75t_SL for setup at $endpoint"
      incr count
    }
  }
  return $count
}

if {[env_var_exists_and_non_empty ECO_VT_SETUP_MARGIN]} {
  set margin $::env(ECO_VT_SETUP_MARGIN)
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin]
  puts "vt eco: [llength $ends] endpoints under $margin ps of setup slack at the slow corner"
  if {[llength $ends] > $::env(ECO_VT_SETUP_MAX)} {
    error "vt eco: [llength $ends] endpoints under the setup margin, more than $::env(ECO_VT_SETUP_MAX)"
  }
  set setup_swaps [setup_swaps $ends]
  # Paths from input ports under ECO_VT_PORT_MARGIN as well: sign-off sets the port budgets against its own mean
  # register arrival, which on top_r17 lay 41 ps after this session's at SS.
  if {[env_var_exists_and_non_empty ECO_VT_PORT_MARGIN]} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
      -from [all_inputs -no_clocks] -slack_max $::env(ECO_VT_PORT_MARGIN)]
    puts "vt eco: [llength $ends] endpoints of input ports under $::env(ECO_VT_PORT_MARGIN) ps at the slow corner"
    if {[llength $ends] > $::env(ECO_VT_SETUP_MAX)} {
      error "vt eco: [llength $ends] endpoints under the port margin, more than $::env(ECO_VT_SETUP_MAX)"
    }
    incr setup_swaps [setup_swaps $ends]
  }
  with_output_to_variable hold_text { report_worst_slack -min -digits 2 }
  if {![regexp {worst slack min (-?[0-9.]+)} $hold_text -> hold_slack]} {
    error "vt eco: no hold slack read: $hold_text"
  }
  if {$hold_slack < 0} {
    error "vt eco: hold is $hold_slack ps after $setup_swaps setup swaps"
  }
  puts "vt eco: $setup_swaps cells swapped for setup, hold $hold_slack ps"
}
set left_pins {}
foreach miss [slew_misses] {
  lassign $miss name slew
  if {[get_pins -quiet $name] ne "" && ![dict exists $kept $name]} {
    lappend left_pins $name
  }
}
dict for {name slew} $kept {
  puts "vt eco: $name at $slew ps is within the limit but not its margin, and its driver has no faster flavor"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
if {[llength $left_pins]} {
  error "vt eco: [llength $left_pins] pins still over [format %.1f $limit] ps: [lrange $left_pins 0 9]"
}
puts "vt eco: [dict size $swapped] drivers swapped to SLVT"
# written as the flow's final report writes them, after any change of the stage
if {[dict size $swapped] || ([env_var_exists_and_non_empty ECO_VT_WRITE] && $::env(ECO_VT_WRITE))} {
  orfs_write_db $::env(RESULTS_DIR)/6_final.odb
  source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
  deleteRoutingObstructions
  write_def $::env(RESULTS_DIR)/6_final.def
  write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
}
