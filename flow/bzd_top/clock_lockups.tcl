# Lockup latches get leaves of their own. The tree builder clusters the lockup latches with whatever sinks lie
# nearest, and on top_r15 it gave the eight latches beside lane 4's scan input a level-4 net whose BUFx24 stood 47
# to 78 um away, and row-end latches leaves whose driver stood up to 90 um away: 17 latch clock pins at up to 82.4
# ps of clock slew at TT, against 60 ps. A latch farther than CLOCK_LOCKUP_REACH from its clock driver joins a
# cluster of such latches on the same net, no wider than CLOCK_LOCKUP_SPAN, and each cluster gets a buffer of
# CLOCK_LOCKUP_CELL at its centre, fed from the latches' old net. A lockup latch that is transparent while the clock
# is low passes the last shift bit of one branch to the next within the low phase, so the buffer's delay (some 15
# ps) only moves the window that shift mode's timing checks. Run once the tree is built, ahead of the balance.
set lockup_block [ord::get_db_block]
set lockup_dbu [$lockup_block getDbUnitsPerMicron]
set lockup_master [[ord::get_db] findMaster $::env(CLOCK_LOCKUP_CELL)]
if {$lockup_master eq "NULL"} {
  error "clock lockups: no master $::env(CLOCK_LOCKUP_CELL)"
}
set lockup_reach [expr {$::env(CLOCK_LOCKUP_REACH) * $lockup_dbu}]
set lockup_span [expr {$::env(CLOCK_LOCKUP_SPAN) * $lockup_dbu}]

proc lockup_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# far latches by clock net
set lockup_far [dict create]
set lockup_count 0
foreach inst [$lockup_block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  incr lockup_count
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock lockups: [$inst getName] has no clock"
  }
  set driver NULL
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  # a latch on a port's net or a lane tap is left as it is
  if {$driver eq "NULL" || [string match clock_lane_* [$driver getName]]} {
    continue
  }
  lassign [lockup_centre $driver] driver_x driver_y
  lassign [lockup_centre $inst] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) > $lockup_reach} {
    dict lappend lockup_far [$net getName] [list $x $y $iterm]
  }
}
if {$lockup_count == 0} {
  error "clock lockups: no lockup latch in the design"
}

# Clusters in order of x: a latch joins the open cluster while the cluster's
# half perimeter stays within the span.
set lockup_serial 0
set lockup_moved 0
dict for {net_name latches} $lockup_far {
  set net [$lockup_block findNet $net_name]
  set clusters {}
  set open {}
  foreach latch [lsort -integer -index 0 $latches] {
    set trial [concat $open [list $latch]]
    set xs [lmap entry $trial {lindex $entry 0}]
    set ys [lmap entry $trial {lindex $entry 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $open] && $width > $lockup_span} {
      lappend clusters $open
      set open [list $latch]
    } else {
      set open $trial
    }
  }
  if {[llength $open]} {
    lappend clusters $open
  }
  foreach cluster $clusters {
    while {[$lockup_block findInst clock_lockup_$lockup_serial] ne "NULL"} {
      incr lockup_serial
    }
    set name clock_lockup_$lockup_serial
    incr lockup_serial
    set xs [lmap entry $cluster {lindex $entry 0}]
    set ys [lmap entry $cluster {lindex $entry 1}]
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set buffer [odb::dbInst_create $lockup_block $lockup_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$buffer findITerm A] connect $net
    set leaf [odb::dbNet_create $lockup_block ${name}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    foreach entry $cluster {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $leaf
    }
    $net setDoNotTouch $held
    incr lockup_moved [llength $cluster]
    puts [format "clock lockups: %s at (%.1f, %.1f) um drives %d latches from %s" $name \
      [expr {$x / double($lockup_dbu)}] [expr {$y / double($lockup_dbu)}] [llength $cluster] $net_name]
  }
}
puts "clock lockups: $lockup_moved of $lockup_count lockup latches moved to leaves of their own"
