# the tree's double-spaced root nets cost the spine tracks, and global
# routing drops them one net at a time, rerouting in between
set dropped 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $net setNonDefaultRule NULL
    incr dropped
  }
}
puts "grt: non-default rules taken off $dropped clock nets"

# test_mode is held constant in every mode, so repair_design leaves its net
# alone, although it still runs to every reset bypass in the die (2.7 ns of
# slew in top_r2); its tree is buffered with the case lifted. The lanes'
# reserved status bit is held the same way, and its nets run from each lane
# to the register block across the die (710 ps of slew at the register's D
# pins in top_r8), so it is lifted too.
set constant_pins [concat [get_ports test_mode] [get_pins {g_lane*/stat_[3]}]]
unset_case_analysis $constant_pins
estimate_parasitics -placement
repair_design
set_case_analysis 0 $constant_pins
detailed_placement
