set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set channel $::env(LANE_CHANNEL)
set margin $::env(LANE_MARGIN)

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bzd_lane"} {
    regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index
    lappend lanes [list $index $inst]
  }
}
set lanes [lsort -integer -index 0 $lanes]
if {[llength $lanes] == 0} {
  error "no bzd_lane instance found"
}

set master [[lindex $lanes 0 1] getMaster]
set lane_width [expr {[$master getWidth] / double($dbu)}]
set lane_height [expr {[$master getHeight] / double($dbu)}]
set columns [expr {([llength $lanes] + 1) / 2}]
set row_width [expr {$columns * $lane_width + ($columns - 1) * $channel}]
set west [expr {($die_width - $row_width) / 2.0}]
set spine [expr {$die_height - 2 * $margin - 2 * $lane_height}]
puts "lanes: $columns columns, west margin [format %.2f $west] um, spine [format %.2f $spine] um"

# lane 2c stands in column c of the south row in R0 and lane 2c + 1 above it
# in the north row in MX, so that both face the spine and share the column's
# reset flop and clock tap
foreach entry $lanes {
  lassign $entry index inst
  set x [expr {$west + ($index / 2) * ($lane_width + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $margin] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$die_height - $margin - $lane_height}]] -orientation MX
  }
  $inst setPlacementStatus FIRM
}
