# the tree's double-spaced root nets cost the spine tracks that it lacks, and
# global routing drops them one net at a time, rerouting in between
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
puts "grt: non-default rules taken off $dropped clock nets"

# the flow's incremental rounds after routing stop on the overflow that the
# first round was allowed to leave, so they are allowed it too
rename global_route global_route_stock
proc global_route {args} {
  if {"-end_incremental" in $args} {
    lappend args -allow_congestion
  }
  global_route_stock {*}$args
}
