# every signal pin sits on the north edge, which faces the spine in R0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]
set die_width [expr {[$die dx] / double($dbu)}]
set centre [expr {$die_width / 2.0}]
lassign $::env(LANE_PIN_SPAN) span_west span_east

proc pin_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# groups from the centre outwards
set west_groups [list \
  [pin_names ctl_*] [pin_names rst_n] \
  [concat [pin_names scan_en] [pin_names test_mode] [pin_names scan_in*] [pin_names scan_out*]] \
  [pin_names load_*]]
set east_groups [list [pin_names stat_*] [pin_names done_*] [pin_names out_*]]

# M5 tracks clear of the supply straps
set pitch 0.048
set track_offset 0.012
lassign $::env(PDN_M5_STRAP) strap_width strap_spacing strap_pitch strap_offset
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_span [expr {2 * $strap_width + $strap_spacing}]

proc clear_tracks {from to} {
  upvar pitch pitch track_offset track_offset core_left core_left
  upvar strap_pitch strap_pitch strap_offset strap_offset strap_span strap_span
  set tracks {}
  set first [expr {int(ceil(($from - $track_offset) / $pitch))}]
  set last [expr {int(floor(($to - $track_offset) / $pitch))}]
  for {set index $first} {$index <= $last} {incr index} {
    set x [expr {$track_offset + $index * $pitch}]
    set phase [expr {fmod($x - $core_left - $strap_offset + 10 * $strap_pitch, $strap_pitch)}]
    if {$phase > -0.1 && $phase < $strap_span + 0.1} {
      continue
    }
    if {$phase > $strap_pitch - 0.1} {
      continue
    }
    lappend tracks $x
  }
  return $tracks
}

# spread a side's pins evenly over its clear tracks, keeping group order
proc place_side {names tracks} {
  upvar die_top die_top
  set count [llength $names]
  set available [llength $tracks]
  if {$count > $available} {
    error "[llength $names] pins need more than $available tracks"
  }
  set step [expr {double($available) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name [lindex $names $index] -layer M5 \
      -location [list $x $die_top] -pin_size {0.024 0.4} -force_to_die_boundary
  }
}

set clock_track [lindex [clear_tracks [expr {$centre - 0.3}] [expr {$centre + 0.3}]] 0]
place_pin -pin_name clk -layer M5 -location [list $clock_track $die_top] \
  -pin_size {0.024 0.4} -force_to_die_boundary

set west_names {}
foreach group [lreverse $west_groups] {
  set west_names [concat $west_names $group]
}
set east_names [concat {*}$east_groups]

place_side $west_names [clear_tracks $span_west [expr {$clock_track - 1.0}]]
place_side $east_names [clear_tracks [expr {$clock_track + 1.0}] $span_east]

set placed [expr {[llength $west_names] + [llength $east_names] + 1}]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_pins
  }
}
if {$placed != $signal_pins} {
  error "placed $placed of $signal_pins signal pins"
}
