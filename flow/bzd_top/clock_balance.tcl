set ::balance_block [ord::get_db_block]
set ::balance_dbu [$::balance_block getDbUnitsPerMicron]
set ::balance_cell [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]

# late rising arrival of core_clk at a pin at the slow corner, in ps
proc balance_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "* slow * core_clk ^ *" [$path tag]]} {
      set arrival [expr {1e12 * [$path arrival]}]
    }
  }
  $paths finish
  return $arrival
}

proc balance_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# register clock pins below a net, through the tree's buffers, and the
# clock gates met on the way
proc balance_sinks {net} {
  set sinks {}
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      # the tree's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lassign [balance_sinks $output] more more_gates
      lappend sinks {*}$more
      lappend gates {*}$more_gates
    } elseif {[string match ICG* $master]} {
      lappend gates $inst
    } elseif {[$iterm isClocked]} {
      lappend sinks [balance_pin_name $iterm]
    }
  }
  return [list $sinks $gates]
}

proc balance_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [balance_arrival $pin]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# a chain of delay buffers in front of one input pin, beside it
proc balance_chain {iterm count prefix} {
  set net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  # a trunk net is opened for the change only
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set first $net
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    # a later round of the repair stage finds the names of the earlier ones taken
    while {[$::balance_block findInst ${prefix}_$::balance_serial] ne "NULL"} {
      incr ::balance_serial
    }
    set name ${prefix}_$::balance_serial
    incr ::balance_serial
    set inst [odb::dbInst_create $::balance_block $::balance_cell $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $::balance_block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  $first setDoNotTouch $held
  $iterm connect $net
}

# the lane's own insertion, midway between its shortest and longest clock
# paths in the slow view
proc balance_lane_insertion {master} {
  set file ""
  foreach candidate $::env(SLOW_LIB_FILES) {
    if {[string match "${master}*" [file tail $candidate]]} {
      set file $candidate
      break
    }
  }
  if {$file eq ""} {
    error "clock balance: no slow view of $master"
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    if {![regexp "timing_type : $kind;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> value]} {
      error "clock balance: no $kind in $file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# The roots are the trunk's register roots when the tree is built. On the routed top the repair stage names them
# itself, reads the layout's extraction instead of estimating, and gives its delay buffers a prefix of their own.
if {![info exists ::balance_roots]} {
  set ::balance_roots $::trunk_top_roots
}
if {![info exists ::balance_prefix]} {
  set ::balance_prefix clock_delay
}
set_propagated_clock [all_clocks]
set ::balance_serial 0
set lane_pins {}
foreach inst [$::balance_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lane_pins "[$inst getName]/clk"
    set lane_master [[$inst getMaster] getName]
  }
}
set lane_insertion [balance_lane_insertion $lane_master]

# Each group (the flops of a column root, or those behind one clock gate)
# is brought up to the lanes' mean register arrival by delay buffers in
# front of its root, in a few rounds, since each round's delays are
# estimates.
set step $::env(CLOCK_DELAY_STEP)
for {set round 1} {$round <= 5} {incr round} {
  if {![info exists ::balance_routed]} {
    estimate_parasitics -placement
  }
  sta::find_timing_cmd 1
  set lane_pin_arrival [balance_mean $lane_pins]
  set target [expr {$lane_pin_arrival + $lane_insertion}]
  set added 0
  foreach root $::balance_roots {
    lassign [balance_sinks $root] sinks gates
    set driver [[$::balance_block findInst [regsub {_net$} [$root getName] {}]] findITerm A]
    set groups {}
    if {[llength $sinks]} {
      lappend groups [list $driver $sinks]
    }
    foreach gate $gates {
      lassign [balance_sinks [[$gate findITerm GCLK] getNet]] gated
      lappend groups [list [$gate findITerm CLK] $gated]
    }

    # the root is raised by its earliest group first, then each gate alone
    set shortfalls {}
    foreach group $groups {
      lassign $group iterm pins
      set shortfall [expr {$target - [balance_mean $pins]}]
      lappend shortfalls $shortfall
      puts [format "clock balance: round %d, %s, %d registers, %.1f ps short" $round \
        [balance_pin_name $iterm] [llength $pins] $shortfall]
    }
    set count [expr {int(round([tcl::mathfunc::min {*}$shortfalls] / $step))}]
    if {$count > 0} {
      balance_chain $driver $count $::balance_prefix
      incr added $count
      continue
    }
    foreach group $groups shortfall $shortfalls {
      set count [expr {int(round($shortfall / $step))}]
      if {$count > 0 && [lindex $group 0] ne $driver} {
        balance_chain [lindex $group 0] $count $::balance_prefix
        incr added $count
      }
    }
  }
  puts [format "clock balance: round %d, lane pins at %.1f ps, register target %.1f ps, %d delay buffers added" \
    $round $lane_pin_arrival $target $added]
  if {$added == 0} {
    break
  }
}
detailed_placement
