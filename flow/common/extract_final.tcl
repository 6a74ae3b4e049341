# The final layout's extraction, in a session of its own: the extractor orders the database's wires for its own use,
# and a DEF written from such a session lost short M2 segments on their way to the GDS (top_r16: 12 wires that
# sign-off's lvs check found missing), so the session that writes the layout never extracts.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
file delete $::env(DESIGN_NAME).totCap
puts "extract final: wrote $::env(RESULTS_DIR)/6_final.spef"
