set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set ::clock_buffer [$db findMaster BUFx24_ASAP7_75t_L]
set ::clock_power [$block findNet VDD]
set ::clock_ground [$block findNet VSS]
set ::clock_buffers 0

# nothing is held out of this tree, so nothing joins a leaf afterwards
set ::macro_clock_pins {}

# Sinks are weighed by pin capacitance in units of a flop clock pin
# (0.46 fF). A memory clock pin is 25 fF, so it takes a leaf nearly alone.
set leaf_weight 36
set leaf_diameter 26.0
set branch_weight 70
set branch_diameter 48.0
set trunk_weight 60
set large_gate 40
set gate_leaves 12
set centre_weight 40

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc weight {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 54
  }
  switch -glob [$master getName] {
    ICG*DC* {return 12}
    ICG* - BUF* {return 5}
  }
  return 1
}

# Split items {x y weight payload} by halves of the weight across the longer
# side until each part is light and small enough.
proc split_items {items limit diameter} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set total 0
  foreach item $items {
    incr total [lindex $item 2]
  }
  if {[llength $items] < 2 || ($total <= $limit && max($width, $height) <= $diameter * $::dbu_scale)} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half 0
  set index 0
  foreach item $sorted {
    incr half [lindex $item 2]
    incr index
    if {2 * $half >= $total} {
      break
    }
  }
  if {$index >= [llength $sorted]} {
    set index [expr {[llength $sorted] - 1}]
  }
  concat [split_items [lrange $sorted 0 [expr {$index - 1}]] $limit $diameter] \
    [split_items [lrange $sorted $index end] $limit $diameter]
}

# The tree's buffers and gates draw the largest currents of the lane, and the
# rails on M1 and M2 are thin: a BUFx24 at the end of a row beside a memory,
# served by one strap 5 um away, was the worst static drop on VSS (lane_r5).
# So each is centred on the nearest VDD and VSS strap pair of M5 where it
# clears the memories' halos, and sits on the pair's via stacks. The tree
# itself is computed from the centroids; the shift is at most half a pitch.
proc strap_pairs {} {
  set block [ord::get_db_block]
  set height [[$block getCoreArea] dy]
  set centres {}
  foreach name {VDD VSS} {
    set xs {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire getDY] < $height / 2} {
          continue
        }
        lappend xs [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
    dict set centres $name [lsort -integer -unique $xs]
  }
  set pairs {}
  foreach vdd [dict get $centres VDD] {
    foreach vss [dict get $centres VSS] {
      if {abs($vss - $vdd) < [$block getDbUnitsPerMicron]} {
        lappend pairs [expr {($vdd + $vss) / 2}]
      }
    }
  }
  if {[llength $pairs] == 0} {
    error "clock tree: no M5 strap pairs found"
  }
  return [lsort -integer $pairs]
}
set ::strap_pairs [strap_pairs]
set ::macro_keepouts {}
# rows stop 2 um from the memories (MACRO_ROWS_HALO_X and _Y, which this stage does not see)
set halo_x [expr {round(2.0 * $dbu)}]
set halo_y $halo_x
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
set ::off_strap {}
proc on_strap {x y master} {
  set core [[ord::get_db_block] getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {15 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set candidates [lsort -integer -index 1 [lmap pair $::strap_pairs {list $pair [expr {abs($pair - $x)}]}]]
  foreach candidate $candidates {
    lassign $candidate centre distance
    if {$distance > $reach} {
      break
    }
    set left [expr {$centre - $width / 2}]
    set right [expr {$left + $width}]
    if {$left < [$core xMin] || $right > [$core xMax]} {
      continue
    }
    set clear 1
    foreach keepout $::macro_keepouts {
      lassign $keepout x0 y0 x1 y1
      if {$left < $x1 && $right > $x0 && $y < $y1 && $y + $height > $y0} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $left
    }
  }
  lappend ::off_strap [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  return [expr {$x - $width / 2}]
}

# A clock buffer at x y (dbu) driving the given input pins. Its net is named
# apart from it, since a SPEF node name net:index would read as a pin of an
# instance of the same name.
proc clock_buffer {name x y loads} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::clock_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm VDD] connect $::clock_power
  [$inst findITerm VSS] connect $::clock_ground
  $inst setLocation [on_strap $x $y $::clock_buffer] $y
  $inst setPlacementStatus PLACED
  incr ::clock_buffers
  return [$inst findITerm A]
}

proc centroid {items} {
  set x 0
  set y 0
  set total 0
  foreach item $items {
    lassign $item item_x item_y item_weight
    set x [expr {$x + $item_x * $item_weight}]
    set y [expr {$y + $item_y * $item_weight}]
    incr total $item_weight
  }
  list [expr {round($x / $total)}] [expr {round($y / $total)}]
}

# one level of buffers over the items, returned as items of their inputs
proc clock_level {prefix items limit diameter} {
  set inputs {}
  set index 0
  foreach group [split_items $items $limit $diameter] {
    lassign [centroid $group] x y
    set input [clock_buffer ${prefix}_$index $x $y [lmap item $group {lindex $item 3}]]
    lappend inputs [list $x $y [weight $input] $input]
    incr index
  }
  return $inputs
}

proc item {iterm} {
  concat [centre [$iterm getBBox]] [weight $iterm] $iterm
}
set ::dbu_scale $dbu

# sinks of the clock port, and of each clock gate
set port_net [[$block findBTerm clk] getNet]
set leaves {}
set small_gates {}
set large_gates {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match ICG* [$master getName]]} {
    set gated [[[$iterm getInst] findITerm GCLK] getNet]
    if {[llength [$gated getITerms]] - 1 > $large_gate} {
      lappend large_gates $iterm
    } else {
      lappend small_gates $iterm
    }
  } else {
    lappend leaves [item $iterm]
  }
}

# Leaf buffers over the free flops, spare flops and memories. A spare flop
# must share its leaf with other flops, so a group of spares and memories
# alone takes the nearest flop of another group. Merging the whole group
# into its neighbour would put the leaf buffer between the two, far from
# both, and its spares would be the latest sinks of the tree.
proc is_flop {item} {
  set inst [[lindex $item 3] getInst]
  expr {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}
proc holds_flops {group} {
  foreach item $group {
    if {[is_flop $item]} {
      return 1
    }
  }
  return 0
}
proc holds_spares {group} {
  foreach item $group {
    if {[string match spare_* [[[lindex $item 3] getInst] getName]]} {
      return 1
    }
  }
  return 0
}
set groups [split_items $leaves $leaf_weight $leaf_diameter]
set flop_groups {}
set lone_groups {}
foreach group $groups {
  if {[holds_flops $group] || ![holds_spares $group]} {
    lappend flop_groups $group
  } else {
    lappend lone_groups $group
  }
}
proc distance {item x y} {
  expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}
}
foreach group $lone_groups {
  lassign [centroid $group] x y
  set best ""
  set index 0
  foreach other $flop_groups {
    set flops {}
    foreach item $other {
      if {[is_flop $item]} {
        lappend flops $item
      }
    }
    if {[llength $flops] > 1} {
      foreach item $flops {
        set d [distance $item $x $y]
        if {$best eq "" || $d < $best_distance} {
          set best [list $index $item]
          set best_distance $d
        }
      }
    }
    incr index
  }
  lassign $best other_index item
  set other [lindex $flop_groups $other_index]
  lset flop_groups $other_index [lsearch -all -inline -not -exact $other $item]
  lappend flop_groups [concat $group [list $item]]
}
set branches {}
set index 0
foreach group $flop_groups {
  lassign [centroid $group] x y
  set input [clock_buffer clock_leaf_$index $x $y [lmap item $group {lindex $item 3}]]
  lappend branches [list $x $y [weight $input] $input]
  incr index
}

# Gates of a few sinks take the place of a leaf buffer, sized by their load
# and moved to the centre of their flops. Large gates take the place of a
# branch buffer, with leaf buffers of their own.
set gate_master [dict create 10 ICGx2_ASAP7_75t_L 1000 ICGx8DC_ASAP7_75t_L]
foreach iterm $small_gates {
  set inst [$iterm getInst]
  set sinks {}
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend sinks [item $sink]
    }
  }
  dict for {size name} $gate_master {
    if {[llength $sinks] <= $size} {
      break
    }
  }
  $inst swapMaster [$db findMaster $name]
  lassign [centroid $sinks] x y
  $inst setLocation [on_strap $x $y [$inst getMaster]] $y
  lappend branches [item $iterm]
}
set trunks {}
set centre_loads {}
set index 0
foreach iterm $large_gates {
  set inst [$iterm getInst]
  set sinks {}
  foreach sink [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$sink isInputSignal]} {
      lappend sinks [item $sink]
    }
  }
  set gate_loads [clock_level clock_gate${index}_leaf $sinks $leaf_weight $leaf_diameter]
  set deep [expr {[llength $gate_loads] > $gate_leaves}]
  if {$deep} {
    set gate_loads [clock_level clock_gate${index}_branch $gate_loads $branch_weight $branch_diameter]
  }
  incr index
  set net [[$inst findITerm GCLK] getNet]
  foreach load $gate_loads {
    [lindex $load 3] disconnect
    [lindex $load 3] connect $net
  }
  $inst swapMaster [$db findMaster ICGx8DC_ASAP7_75t_L]
  lassign [centroid $gate_loads] x y
  $inst setLocation [on_strap $x $y [$inst getMaster]] $y
  if {$deep} {
    lappend centre_loads [item $iterm]
  } else {
    lappend trunks [item $iterm]
  }
}

# trunk and centre buffers, and the root beside the pin
set trunks [concat $trunks [clock_level clock_branch $branches $branch_weight $branch_diameter]]
set centres [concat $centre_loads [clock_level clock_trunk $trunks $trunk_weight 1000.0]]
set centres [clock_level clock_centre $centres $centre_weight 1000.0]

# root beside the pin
set pin [lindex [[$block findBTerm clk] getBPins] 0]
lassign [centre [$pin getBBox]] pin_x pin_y
set root_y [expr {[$core yMax] - [$::clock_buffer getHeight]}]
set root [clock_buffer clock_root $pin_x $root_y [lmap load $centres {lindex $load 3}]]
$root connect $port_net
puts "clock tree: [llength $::off_strap] buffers and gates off the straps: $::off_strap"
puts "clock tree: [llength $leaves] free sinks, [llength $lone_groups] groups of spares given a flop, [llength $small_gates] small and [llength $large_gates] large gates,\
  $::clock_buffers buffers in all"

# Balance by size, from the root down. Each buffer and gate takes the master
# that brings the latest sink below it closest to the target without passing
# it, with the slew at its loads kept under the limit. The masters of each
# list have the same input capacitance, so a choice leaves the level above
# as it was. Delay stages keep their master.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set clock_masters {
  BUF {BUFx24 BUFx16f BUFx12f}
  ICG {ICGx5 ICGx4 ICGx3 ICGx2 ICGx1}
  ICGDC {ICGx8DC ICGx6p67DC ICGx5p33DC ICGx4DC ICGx2p67DC}
  DELAY {BUFx4f}
}
set slew_limit 60.0

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc clock_children {inst} {
  set children {}
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend children $iterm
    }
  }
  return $children
}

proc is_driver {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[[$iterm getMTerm] getName] ni {A CLK}} {
    return 0
  }
  expr {[string match clock_* [[$iterm getInst] getName]] || ([string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK")}
}

proc latest {pins} {
  set worst -1
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival > $worst} {
      set worst $arrival
    }
  }
  return $worst
}

proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc subtree_sinks {inst} {
  set sinks {}
  foreach iterm [clock_children $inst] {
    if {[is_driver $iterm]} {
      lappend sinks {*}[subtree_sinks [$iterm getInst]]
    } else {
      lappend sinks [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

# Delay stages in front of early subtrees, from the centres down. A centre
# or trunk that sits close to its driver, or drives little wire, reaches its
# sinks well ahead of the rest, by more than a smaller master can make up.
# Stages are added while the latest sink below stays short of the latest of
# the tree, and one that would pass it is taken out again.
set ::delay_master [$db findMaster BUFx4f_ASAP7_75t_L]
set delay_limit 3
set ::delay_stages 0
proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
}
proc add_delay {inst} {
  set block [ord::get_db_block]
  set name clock_delay_$::delay_stages
  set input [input_of $inst]
  set parent [$input getNet]
  set stage [odb::dbInst_create $block $::delay_master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $input disconnect
  $input connect $net
  [$stage findITerm Y] connect $net
  [$stage findITerm A] connect $parent
  [$stage findITerm VDD] connect $::clock_power
  [$stage findITerm VSS] connect $::clock_ground
  lassign [$inst getLocation] x y
  $stage setLocation $x $y
  $stage setPlacementStatus PLACED
  incr ::delay_stages
  return $stage
}
proc remove_delay {stage inst} {
  set input [input_of $inst]
  set net [$input getNet]
  set parent [[$stage findITerm A] getNet]
  $input disconnect
  $input connect $parent
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
  incr ::delay_stages -1
}
set root_inst [$block findInst clock_root]
set target [latest [subtree_sinks $root_inst]]
set level [lmap iterm [clock_children $root_inst] {$iterm getInst}]
for {set depth 0} {$depth < 2} {incr depth} {
  set next {}
  foreach inst $level {
    for {set count 0} {$count < $delay_limit} {incr count} {
      set sinks [subtree_sinks $inst]
      if {$target - [latest $sinks] < 5.0} {
        break
      }
      set stage [add_delay $inst]
      estimate_parasitics -placement
      if {[latest $sinks] > $target} {
        remove_delay $stage $inst
        estimate_parasitics -placement
        break
      }
    }
    foreach iterm [clock_children $inst] {
      if {[is_driver $iterm]} {
        lappend next [$iterm getInst]
      }
    }
  }
  set level $next
}
puts [format "clock tree: %d delay stages, latest sink %.1f ps" $::delay_stages [latest [subtree_sinks $root_inst]]]

# drivers by depth, with the sinks below each
set root_inst [$block findInst clock_root]
set level [list $root_inst]
set depth_drivers {}
set sink_pins {}
while {[llength $level] > 0} {
  set next {}
  foreach inst $level {
    foreach iterm [clock_children $inst] {
      if {[is_driver $iterm]} {
        lappend next [$iterm getInst]
      }
    }
  }
  if {[llength $next] > 0} {
    lappend depth_drivers $next
  }
  set level $next
}
set all_sinks [subtree_sinks $root_inst]
set target [latest $all_sinks]
puts [format "clock tree: latest sink %.1f ps before balancing, target %.1f ps" [latest $all_sinks] $target]

# A swap drops the estimate of the nets at the cell, so each level is tried
# at every size at once and estimated again for each.
set changed 0
foreach drivers $depth_drivers {
  set sinks [lmap inst $drivers {subtree_sinks $inst}]
  set loads [lmap inst $drivers {lmap iterm [clock_children $inst] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}}]
  set originals [lmap inst $drivers {[$inst getMaster] getName}]
  set kinds [lmap inst $drivers {
    expr {[string match clock_delay_* [$inst getName]] ? "DELAY" : [regsub {^(BUF|ICG).*?(DC)?_ASAP7.*$} [[$inst getMaster] getName] {\1\2}]}
  }]
  set trials {}
  for {set size 0} {$size < 5} {incr size} {
    foreach inst $drivers kind $kinds {
      set names [dict get $clock_masters $kind]
      $inst swapMaster [$db findMaster [lindex $names [expr {min($size, [llength $names] - 1)}]]_ASAP7_75t_L]
    }
    estimate_parasitics -placement
    lappend trials [lmap inst $drivers below $sinks at $loads {
      list [[$inst getMaster] getName] [latest $below] [worst_slew $at]
    }]
  }
  set index 0
  foreach inst $drivers original $originals {
    set best ""
    foreach trial $trials {
      lassign [lindex $trial $index] name arrival slew
      if {$slew > $slew_limit} {
        continue
      }
      if {$best eq "" || ($arrival <= $target && ($best_arrival > $target || $arrival > $best_arrival)) ||
          ($arrival > $target && $best_arrival > $target && $arrival < $best_arrival)} {
        set best $name
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      set best $original
    }
    if {$best ne $original} {
      incr changed
    }
    $inst swapMaster [$db findMaster $best]
    incr index
  }
  estimate_parasitics -placement
}
puts [format "clock tree: latest sink %.1f ps after balancing, %d masters changed" [latest $all_sinks] $changed]
unset_propagated_clock [all_clocks]
