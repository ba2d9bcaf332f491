# Timing view of the chip at one corner, in a session of its own
# With several corners loaded, a view takes the slow corner's clock-to-output at the fast one too.
set corners $::env(VIEW_CORNER)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/constraints.tcl
read_db $::env(FLOW_OUT)/final.odb
set ::clock_tree_built 1
# The SPEF goes in again after the constraints, whose port loads it would otherwise time wrongly.
read_constraints func
read_spef $::env(FLOW_OUT)/final_$corners.spef
set views $::env(VIEWS_OUT)
write_timing_model -library_name elbert_tss_$corners -cell_name elbert_tss $views/elbert_tss_$corners.lib

