# Power grid
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FLOW_OUT)/scan.odb
set_dont_use $dont_use
source $::env(FLOW_DIR)/supplies.tcl

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: Metal1 rails under TopMetal1 and TopMetal2 straps, in a ring that the twelve core supply pads feed
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 4.0 -core_offsets 6.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The macros' supply pins (VDD!, VDDARRAY! and VSS!) run upright on Metal4, VDD! only along the bottom 38 um.
# Metal5 straps every 15 um over each macro cross all of them and meet the TopMetal1 straps above.
# pdngen drops every core via stack that touches a macro grid's halo. The rows stop 40 um from a macro, but off
# the row grid the last rail reached 0.04 um into a 40 um halo and lost 28 of its 43 stacks (VSS drop 2.1% in
# run flow7), so the halo stays just inside the rows' clearance.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist} -grid_over_boundary -halo 39.5
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(FLOW_OUT)/pdn.odb
