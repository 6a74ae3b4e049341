set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

proc macros_of {master_name unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} {
      continue
    }
    if {$unit eq "" || [regexp "(^|\[./\])${unit}\[./\]" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc expect {names count role} {
  if {[llength $names] != $count} {
    error "found [llength $names] macros for $role, expected $count: $names"
  }
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# macros by master and owning unit
set banks [macros_of fakeram7_256x32 u_back]
expect $banks 8 "the next-pointer vector"
set counts [macros_of fakeregfile_128x64 ""]
expect $counts 1 "the byte counts"
# the front holds three macros of one master, and only the code table's name
# tells it from the compressed-block pair
set front_rams [macros_of fakeram_256x64 u_front]
set tables [lsearch -all -inline -regexp $front_rams {(table|code)}]
set buffers [lsearch -all -inline -not -regexp $front_rams {(table|code)}]
expect $tables 1 "the code tables"
expect $buffers 2 "the compressed block"
set mtf [macros_of fakeram_256x64 u_mid]
expect $mtf 1 "the move-to-front output"

# side columns from the south edge up, pins turned inward: the compressed
# block on the west, move-to-front and code tables on the east
set stack_gap 2.0
lassign [macro_size [lindex $buffers 0]] column_width column_height
set y $core_bottom
foreach name $buffers {
  place_macro -macro_name $name -location [list $core_left $y] -orientation MY
  set y [expr {$y + $column_height + $stack_gap}]
}
set y $core_bottom
set east_column [expr {$core_right - $column_width}]
foreach name [concat $mtf $tables] {
  place_macro -macro_name $name -location [list $east_column $y] -orientation R0
  set y [expr {$y + $column_height + $stack_gap}]
}

# next-pointer banks along the south edge between the columns: pairs face a
# pin channel, backs close together, the count memory at the east end
set pin_channel 10.0
set back_gap 2.0
lassign [macro_size [lindex $banks 0]] bank_width bank_height
lassign [macro_size [lindex $counts 0]] count_width count_height
set row_west [expr {$core_left + $column_width + $pin_channel}]
set row_east [expr {$east_column - $pin_channel}]
set row_width [expr {4 * (2 * $bank_width + $pin_channel) + 3 * $back_gap + $pin_channel + $count_width}]
if {$row_width > $row_east - $row_west} {
  error "the bank row needs $row_width um between the side columns, which leave [expr {$row_east - $row_west}] um"
}
set x [expr {$row_west + ($row_east - $row_west - $row_width) / 2.0}]
foreach {west east} $banks {
  place_macro -macro_name $west -location [list $x $core_bottom] -orientation MY
  set x [expr {$x + $bank_width + $pin_channel}]
  place_macro -macro_name $east -location [list $x $core_bottom] -orientation R0
  set x [expr {$x + $bank_width + $back_gap}]
}
set x [expr {$x - $back_gap + $pin_channel}]
place_macro -macro_name [lindex $counts 0] -location [list $x $core_bottom] -orientation R0

# soft blockages keep global placement out of the pin channels and column
# fronts, so that their mouths stay open, while buffers may still go there
set channels {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set width [expr {int($pin_channel * $dbu)}]
  if {[$inst getOrient] eq "MY"} {
    set left [$box xMax]
  } else {
    set left [expr {[$box xMin] - $width}]
  }
  dict set channels "$left [$box yMin] [expr {$left + $width}] [$box yMax]" 1
}
foreach channel [dict keys $channels] {
  set blockage [odb::dbBlockage_create $block {*}$channel]
  $blockage setSoft
}
