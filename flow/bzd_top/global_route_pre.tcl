# the tree's double-spaced root nets cost the spine tracks, and global
# routing drops them one net at a time, rerouting in between
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
puts "grt: non-default rules taken off $dropped clock nets"

# test_mode is held constant in every mode, so repair_design leaves its net
# alone, although it still runs to every reset bypass in the die (2.7 ns of
# slew in top_r2); its tree is buffered with the case lifted
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
