# Repair, legal placement and checks on the stitched design
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/constraints.tcl
read_db $::env(FLOW_OUT)/place_scan.odb
set_dont_use $dont_use
read_constraints flow
source $::env(FLOW_DIR)/parasitics.tcl

# Synthesis leaves one tie cell per module, which drove up to 268 pins across a macro's width (3.1 ns of slew at
# an SRAM's A_BM in run flow2-canonical). Each load gets a tie cell of its own beside it.
foreach port {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO} {
  repair_tie_fanout -separation 1 $port
}
estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/supplies.tcl
check_power_grid -net VDD
check_power_grid -net VSS
check_constraints $::env(FLOW_OUT)/reports/check_setup_flow.txt

write_db $::env(FLOW_OUT)/place.odb
