# the RTL runs each top chain through one chain of every lane in its row, with
# lockup latches between lanes and behind the last lane; the top's own core
# flops are stitched behind those latches a clock branch at a time,
# and chain 15 starts with the register-domain flops ahead of the RTL's gate
# and lockup latch in front of its first lane
set block [ord::get_db_block]
set chains 16
set register_chain 15

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# the clock port behind buffers, inverters and clock gates
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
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
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# the flow's port buffers stay at the ports, so chains join behind them
proc past_input_buffer {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc output_buffer {port} {
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "scan: [$port getName] has no output buffer"
}

# no chain may end on a synchronizer's first stage
proc chain_end_allowed {inst} {
  return [expr {![string match *stage1* [$inst getName]]}]
}

# the clock gate in front of a flop, or none
proc clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

set core_flops {}
set register_flops {}
set branch_bin [expr {40 * [$block getDbUnitsPerMicron]}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set port [clock_port $clock_net]
  lassign [centre $inst] x y
  set branch [clock_gate $clock_net]
  if {$branch eq ""} {
    set branch "free_[expr {$x / $branch_bin}]"
  }
  switch $port {
    core_clk {lappend core_flops [list $x $y $inst $branch]}
    csr_clk {lappend register_flops [list $x $y $inst]}
    default {error "scan: [$inst getName] is clocked from '$port'"}
  }
}

# The core flops are taken a clock branch (a clock gate, or the free flops of
# a 40 um bin) at a time, branches from east to west by their mean x, each in
# a serpentine of 3 um columns, and the order is cut into the chains. Every
# hop between branches whose arrivals differ needs hold buffers, and with
# chains in strips along the whole spine nearly every hop was one (top_r1:
# 4,806 hold buffers, nearly all on scan inputs).
proc branch_order {flops} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set column_width [expr {3 * $dbu}]
  set members [dict create]
  foreach entry $flops {
    dict lappend members [lindex $entry 3] $entry
  }
  set branches {}
  dict for {branch entries} $members {
    set sum 0.0
    foreach entry $entries {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    lappend branches [list [expr {$sum / [llength $entries]}] $entries]
  }
  set ordered {}
  foreach branch [lsort -real -decreasing -index 0 $branches] {
    set columns [dict create]
    foreach entry [lindex $branch 1] {
      dict lappend columns [expr {[lindex $entry 0] / $column_width}] $entry
    }
    set upward 1
    foreach column [lsort -integer -decreasing [dict keys $columns]] {
      set direction [expr {$upward ? "-increasing" : "-decreasing"}]
      lappend ordered {*}[lsort -integer $direction -index 1 [dict get $columns $column]]
      set upward [expr {!$upward}]
    }
  }
  return $ordered
}

# register segment, nearest neighbour from the scan_in pin
set port [$block findBTerm "scan_in\[$register_chain\]"]
set port_net [past_input_buffer [$port getNet]]
set chain_loads {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend chain_loads $iterm
  }
}
if {[llength $chain_loads] == 0} {
  error "scan: scan_in\[$register_chain\] drives nothing"
}
set box [$port getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set previous $port_net
set left $register_flops
while {[llength $left] > 0} {
  set best 0
  set best_distance 1e18
  for {set index 0} {$index < [llength $left]} {incr index} {
    lassign [lindex $left $index] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  lassign [lindex $left $best] x y last
  set left [lreplace $left $best $best]
  [$last findITerm SI] connect $previous
  set previous [output_net $last QN]
}

# what scan_in[15] drove in the RTL, the gate ahead of the lockup latch, now
# takes the last register flop
foreach iterm $chain_loads {
  $iterm connect $previous
}
puts "scan: chain $register_chain starts with [llength $register_flops] register flops ahead of [[[lindex $chain_loads 0] getInst] getName]"

# Core segments behind the lockup latch after the last lane of each chain.
# Every such latch stands at the east column and launches on the falling
# edge, so it is moved beside its segment's first flop, and the segment runs
# westwards towards the scan_out ports.
set core_flops [branch_order $core_flops]
set total [llength $core_flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last_index [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $core_flops $first $last_index]
  if {![chain_end_allowed [lindex $strip end 2]]} {
    set strip [concat [lrange $strip 0 end-2] [list [lindex $strip end] [lindex $strip end-1]]]
  }
  set buffer [output_buffer [$block findBTerm "scan_out\[$chain\]"]]
  set previous [[$buffer findITerm A] getNet]
  set port_net $previous

  # Global placement put the latch beside the scan_out port, which it drove
  # until now, at times through port buffers. The buffers go, and the latch
  # moves beside the segment's first flop, since it launches on the falling
  # edge and has half a cycle to reach it.
  set net $previous
  set port_buffers {}
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend port_buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne "" && [string match DLL* [[$driver getMaster] getName]]} {
    foreach port_buffer $port_buffers {
      set output [[$port_buffer findITerm Y] getNet]
      odb::dbInst_destroy $port_buffer
      if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
        odb::dbNet_destroy $output
      }
    }
    set previous [[$driver findITerm Q] getNet]
    $driver setLocation {*}[[lindex $strip 0 2] getLocation]

    # The placer's repair buffers on the latch's input still lead to the
    # latch's old place at the west edge, up to 1 mm round (top_r5, where the
    # latch then borrowed nearly all of its half cycle), so they go too and
    # the lane pin drives the latch directly until repair buffers it again.
    set latch_input [$driver findITerm D]
    set net [$latch_input getNet]
    set input_buffers {}
    while {[llength [$net getITerms]] == 2} {
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source [$iterm getInst]
        }
      }
      if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
        break
      }
      lappend input_buffers $source
      set net [[$source findITerm A] getNet]
    }
    if {[llength $input_buffers]} {
      $latch_input connect $net
      foreach input_buffer $input_buffers {
        set output [[$input_buffer findITerm Y] getNet]
        odb::dbInst_destroy $input_buffer
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
          odb::dbNet_destroy $output
        }
      }
    }
  }
  foreach entry $strip {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }
  [$buffer findITerm A] connect $previous
  if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
    odb::dbNet_destroy $port_net
  }
  puts "scan: chain $chain ends with [llength $strip] top flops"
}
