# One corner a session, since with several corners loaded write_timing_model gives every view the slow corner's
# clock-to-output, which hides hold misses at the level above.
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# liberty of the corner, from the flow's two corners or from the kit's typical cells and the macros' typical views
if {$corner eq "typical"} {
  set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(VIEW_TYPICAL_MACROS)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}

# the routed layout and its parasitics, or an earlier stage for a level above that starts ahead of routing
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
} else {
  set stage 6_final
}
read_db $::env(RESULTS_DIR)/$stage.odb
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# The constraints are read as after the tree, and without the clock port's driver, which write_timing_model would
# count into every arc.
set ::clock_tree_built 1
set ::bzd_views 1
read_sdc $::env(VIEW_SDC)

# the mode's constraints as plain SDC, which needs neither the sign-off helpers nor the source files
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
} else {
  set mode func
}
if {$corner eq "slow"} {
  write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
}

# timing model and abstract, in the functional mode only
if {$mode eq "func"} {
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
  }
}
