set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set middle [expr {$die_height / 2.0}]

proc pin_names {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# pins on a side edge go on M6 tracks, on the south edge on M7 tracks
proc place_row {names edge from to} {
  upvar die_width die_width die_height die_height
  set count [llength $names]
  if {$count == 0} {
    return
  }
  # the pin's 0.4 um runs into the die, so that neighbours can sit on
  # adjacent tracks
  if {$edge eq "south"} {
    set layer M7
    set size {0.032 0.4}
  } else {
    set layer M6
    set size {0.4 0.032}
  }
  set pitch 0.064
  set offset 0.016
  set tracks [expr {int(floor(($to - $from) / $pitch))}]
  set step [expr {$tracks / double($count)}]
  if {$step < 2} {
    error "$count pins do not fit between $from and $to on the $edge edge"
  }
  set first [expr {int(ceil(($from - $offset) / $pitch))}]
  for {set index 0} {$index < $count} {incr index} {
    set position [expr {$offset + ($first + int(($index + 0.5) * $step)) * $pitch}]
    switch $edge {
      west {set location [list 0 $position]}
      east {set location [list $die_width $position]}
      south {set location [list $position 0]}
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
  }
}

set ingress [pin_names {s_axis_*}]
set egress [pin_names {m_axis_*}]
set register [pin_names {csr_*}]
set test [pin_names {scan_en test_mode scan_in* scan_out*}]

# ingress and egress beside the spine, test pins below the ingress
place_row $ingress west [expr {$middle - 30}] [expr {$middle + 30}]
place_row $test west 20 [expr {$middle - 40}]
place_row $egress east [expr {$middle - 60}] [expr {$middle + 60}]

# clock, resets and register port at the southwest corner
place_row [list core_clk] south 2.0 4.0
place_row [concat [pin_names core_rst_n] $register] south 8.0 60.0

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
set placed [expr {[llength $ingress] + [llength $egress] + [llength $register] + [llength $test] + 2}]
if {$placed != $signal_pins} {
  error "placed $placed of $signal_pins signal pins"
}
