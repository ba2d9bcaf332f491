# Wire parasitics before extraction
# The technology LEF's values read a routed chip 2 to 3 ns too fast at the slow corner (run flow2-canonical), so
# every stage from placement on estimates wires with the correlated values of rc.tcl.
source $::env(FLOW_DIR)/rc.tcl
