# chains are cut into vertical strips of equal length by x, then run down the
# west half of each strip and back up the east half, so that both ends stay
# near the north edge where the scan pins are
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# an input port buffer added by the flow hands its output net on
proc past_port_buffer {net} {
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

proc remove_idle_constant {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set driver [[lindex $iterms 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      set iterms {}
    }
  }
  if {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [centre $inst] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -increasing -index 1 [lrange $strip $half end]]

  set previous [past_port_buffer [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  foreach entry [concat $down $up] {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # the chain's last output takes over the port or its buffer, and the old
  # constant driver goes once it drives nothing
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set old_net [[$driver findITerm A] getNet]
    [$driver findITerm A] connect $previous
  } else {
    # the port had a constant behind it and so no buffer, which it gets here
    set old_net $port_net
    set last_flop [lindex [concat $down $up] end 2]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    set buffered_net [odb::dbNet_create $block "scan_out_buffered_$chain"]
    [$buffer findITerm Y] connect $buffered_net
    $port connect $buffered_net
    set box [$last_flop getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
  }
  remove_idle_constant $old_net
  puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
}
