# Constraints of one mode as the timer reads them, on the final layout at the typical corner
set corners typ
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/constraints.tcl
read_db $::env(FLOW_OUT)/final.odb
set ::clock_tree_built 1
read_spef $::env(FLOW_OUT)/final_typ.spef
read_constraints $::env(VIEW_MODE)
write_sdc -no_timestamp $::env(VIEWS_OUT)/elbert_tss_$::env(VIEW_MODE).sdc
