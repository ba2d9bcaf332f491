# Repair, legal placement and checks on the stitched design
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/constraints.tcl
read_db $::env(FLOW_OUT)/place_scan.odb
set_dont_use $dont_use
read_constraints flow
source $::env(FLOW_DIR)/parasitics.tcl

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/supplies.tcl
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints $::env(FLOW_OUT)/reports/check_setup_flow.txt

write_db $::env(FLOW_OUT)/place.odb
