# port budgets count from the mean arrival of the built tree, so the
# constraints are read again before timing repair
set ::clock_tree_built 1
source $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
