# the placer pulls the reset synchronizers towards the reset pins at the
# southwest corner, which leaves the gates on s_axis_tready and
# m_axis_tvalid far from their pins, so each synchronizer is fixed beside the
# ports that it gates
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

proc fix_beside {pattern target_x} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set middle [expr {([$die yMin] + [$die yMax]) / 2}]
  set row NULL
  set distance 1e18
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box xMin] > $target_x || [$box xMax] < $target_x + 4000} {
      continue
    }
    if {abs([$box yMin] - $middle) < $distance} {
      set row $candidate
      set distance [expr {abs([$box yMin] - $middle)}]
    }
  }
  set site_width [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + (($target_x - $origin) / $site_width) * $site_width}]
  set y [[$row getBBox] yMin]
  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $inst setOrient [$row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      incr moved
    }
  }
  if {$moved == 0} {
    error "no instance matches $pattern"
  }
  puts "place guides: $moved cells of $pattern fixed"
}

fix_beside u_core_reset.* [expr {[$die xMin] + round(8.0 * $dbu)}]
fix_beside u_egress_reset.* [expr {[$die xMax] - round(12.0 * $dbu)}]
