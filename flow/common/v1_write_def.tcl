# The DEF of v1_clear.py's database, written as the flow's final report writes it, for the GDS stream.
#   openroad -exit flow/common/v1_write_def.tcl   (V1_OUT, V1_DEF_OUT)
read_db $::env(V1_OUT)
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(V1_DEF_OUT)
