# A picture of a placed or routed database, drawn by class of cell, for the records in runs/:
#   LAYOUT_ODB=<database> LAYOUT_MVG=<drawing> openroad -exit -no_init scripts/layout_picture.tcl
#   convert mvg:<drawing> <picture.png>
# Hardened blocks blue, flops orange, spare cells red, other logic green, taps, fill and decap grey.
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width 1000.0
set scale [expr {$width / ([$die xMax] - [$die xMin])}]
set height [expr {round(([$die yMax] - [$die yMin]) * $scale)}]
set out [open $::env(LAYOUT_MVG) w]
puts $out "viewbox 0 0 [expr {round($width)}] $height"
proc box {out die scale height inst} {
  set b [$inst getBBox]
  set x0 [expr {([$b xMin] - [$die xMin]) * $scale}]
  set x1 [expr {([$b xMax] - [$die xMin]) * $scale}]
  set y0 [expr {$height - ([$b yMax] - [$die yMin]) * $scale}]
  set y1 [expr {$height - ([$b yMin] - [$die yMin]) * $scale}]
  puts $out [format "rectangle %.2f %.2f %.2f %.2f" $x0 $y0 $x1 $y1]
}
set classes {fill logic flop spare block}
set colors {fill "#d0d0d0" logic "#5a9e4b" flop "#f08a24" spare "#d62728" block "#3b6fb6"}
set members [dict create]
foreach class $classes {
  dict set members $class {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set class block
  } elseif {[string match spare_* $name]} {
    set class spare
  } elseif {[string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]]
            || [string match *TAP* [$master getName]]} {
    set class fill
  } elseif {[string match *DFF* [$master getName]] || [string match SDF* [$master getName]]
            || [string match DHL* [$master getName]] || [string match DLL* [$master getName]]} {
    set class flop
  } else {
    set class logic
  }
  dict lappend members $class $inst
}
foreach class $classes {
  puts $out "fill [dict get $colors $class]"
  foreach inst [dict get $members $class] {
    box $out $die $scale $height $inst
  }
}
close $out
puts "layout picture: [expr {round($width)}] x $height, [llength [$block getInsts]] instances"
