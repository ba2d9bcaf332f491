# Floorplan, last step: rows clear of macro halos, supply connections
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FLOW_OUT)/floorplan_macros.odb
set_dont_use $dont_use

# Rows stop 40 um short of every macro, the same as its halo
cut_rows -halo_width_x 40 -halo_width_y 40

source $::env(FLOW_DIR)/supplies.tcl

write_db $::env(FLOW_OUT)/floorplan.odb
