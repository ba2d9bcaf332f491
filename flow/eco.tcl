# ECO on the routed chip: repair from extracted parasitics
# Sign-off judges hold at the typical corner too, so the ECO repairs at all three.
set corners {slow typ fast}
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/constraints.tcl
read_db $::env(FLOW_OUT)/route.odb
set_dont_use $dont_use
set ::clock_tree_built 1

# The SPEF goes in after the constraints, whose port loads it would otherwise time wrongly.
read_constraints flow
foreach corner $corners {
  read_spef -corner $corner $::env(FLOW_OUT)/route_$corner.spef
}
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/routing.tcl

source $::env(FLOW_DIR)/eco_common.tcl

# Antennas that detailed routing made, and timing misses on extracted parasitics
set antennas [check_antennas -report_file $::env(FLOW_OUT)/reports/eco_antennas_before.rpt]
set worst [slack_summary routed]
puts "ECO routed antenna nets $antennas"
set block [ord::get_db_block]
remove_fillers
if {$worst < 0.0} {
  set before [placement_snapshot]

  # Repair reads the extracted parasitics of every net it leaves alone, the clock tree's among them, so that hold
  # repair sees the routed skew. Repair on placement estimates in run flow6 met setup and hold there and missed
  # both by 0.22 and 0.27 ns once extracted. A net that repair changes loses its SPEF parasitics (EST-0027), and
  # the margins allow for that.
  # Wires over 400 um get buffers, since a net that repair changes has no parasitics here.
  repair_design -max_wire_length 400
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  repair_timing -hold -hold_margin 0.08
  slack_summary repaired

  legalize_changes $before
}

write_db $::env(FLOW_OUT)/eco_placed.odb
