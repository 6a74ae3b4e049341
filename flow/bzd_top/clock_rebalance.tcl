# The balance after the tree works on placement estimates, and on top_r10 the routed register groups stood 122 ps
# apart (542 to 664 ps at SS), against 13 ps when the tree was built. The repair stage brings them to the lanes' mean
# register arrival again on the routed layout's extraction, before its timing repair.
set ::balance_roots {}
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clock_(flop|gate|own)_[0-9]+_net$} [$net getName]]} {
    lappend ::balance_roots $net
  }
}
if {[llength $::balance_roots] == 0} {
  error "clock rebalance: no register root of the trunk"
}
# The tree builder put some row-end lockup latches, which sit beside their first
# flop, on leaves whose driver stood up to 98 um away (82.8 ps of clock slew at
# TT on top_r10_repair, against 60 ps). A register farther than
# CLOCK_LEAF_REACH from its leaf driver moves to the nearest leaf of the same
# root, which is never behind another clock gate.
proc rebalance_leaves {net leaves} {
  upvar $leaves found
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        rebalance_leaves $output found
      }
    } elseif {[$iterm isInputSignal] && [$iterm isClocked] && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set found [$net getName] $net
    }
  }
}

proc rebalance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# A lockup latch may also take a lane tap of the trunk: the lane_scan[4] latches
# beside lane 4's scan input had no register leaf within 70 um, and 88.2 ps of
# clock slew at TT (top_r12, after one round of this stage). Clocked at the
# lane pin's arrival, about 220 ps before the registers, a latch that is
# transparent while the clock is low still holds its data over the high phase
# and passes it on before the next rising edge, which the shift mode's timing
# checks.
set lane_taps {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clock_lane_* [$inst getName]]} {
    lappend lane_taps [list [[$inst findITerm Y] getNet] {*}[$inst getLocation]]
  }
}

set reach [expr {$::env(CLOCK_LEAF_REACH) * [[ord::get_db_block] getDbUnitsPerMicron]}]
set moved 0
foreach root $::balance_roots {
  set leaves [dict create]
  rebalance_leaves $root leaves
  set drivers {}
  dict for {name net} $leaves {
    set driver [rebalance_driver $net]
    if {$driver ne "NULL"} {
      lappend drivers [list $net {*}[$driver getLocation]]
    }
  }
  dict for {name net} $leaves {
    set driver [rebalance_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      # Spare flops stay on the register leaf that the tree's hook gave them: moved, two
      # of them ended on a leaf of lockup latches alone (top_r12_repair2).
      if {![$iterm isInputSignal] || ![$iterm isClocked] || [string match ICG* [[$inst getMaster] getName]]
          || [string match spare_* [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
        continue
      }
      set best $net
      set best_distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      set candidates $drivers
      if {[string match DLL* [[$inst getMaster] getName]]} {
        lappend candidates {*}$lane_taps
      }
      foreach entry $candidates {
        lassign $entry other other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        set held [$best isDoNotTouch]
        $best setDoNotTouch 0
        $iterm disconnect
        $iterm connect $best
        $best setDoNotTouch $held
        puts "clock rebalance: [$inst getName] from [$net getName] to [$best getName],\
          [format %.1f [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}]] um from its driver"
        incr moved
      }
    }
  }
}
puts "clock rebalance: $moved registers moved to a nearer leaf"

set ::balance_routed 1
set ::balance_prefix clock_rebalance
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
