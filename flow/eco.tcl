# ECO on the routed chip: repair from extracted parasitics
# Sign-off judges hold at the typical corner too, so the ECO repairs at all three.
set corners {slow typ fast}
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/constraints.tcl
read_db $::env(FLOW_OUT)/route.odb
# No buf_1 in ECO repair: a buf_1 that repair put on a long wire drove 0.295 pF with 1.36 ns of delay once routed,
# in the assembler's worst path of release run 2.
set_dont_use [concat $dont_use sg13g2_buf_1]
set ::clock_tree_built 1

# The SPEF goes in after the constraints, whose port loads it would otherwise time wrongly.
source $::env(FLOW_DIR)/eco_common.tcl
read_constraints flow
set parasitics_from route
read_parasitics $parasitics_from
source $::env(FLOW_DIR)/routing.tcl

# Antennas that detailed routing made, and timing misses on extracted parasitics
set antennas [check_antennas -report_file $::env(FLOW_OUT)/reports/eco_antennas_before.rpt]
set worst [slack_summary routed]
puts "ECO routed antenna nets $antennas"
set block [ord::get_db_block]
set chains [delay_chains]
set clock_nets [slow_clock_nets]
set early [early_port_registers routed]
puts "ECO routed delay chains [llength $chains], clock nets over 0.25 ns [llength $clock_nets],\
  early port registers [llength $early]"
remove_fillers
if {$worst < 0.0 || $chains ne {} || $clock_nets ne {} || $early ne {}} {
  set before [placement_snapshot]
  mend_chains_and_clocks $chains $clock_nets $early

  # Repair reads the extracted parasitics of every net it leaves alone, the clock tree's among them, so that hold
  # repair sees the routed skew. Repair on placement estimates alone in run flow6 met setup and hold there and
  # missed both by 0.22 and 0.27 ns once extracted.
  # Setup keeps 0.5 ns for the detours that the route gives the changed nets: with 0.1 ns and no wire on them the
  # worst path came back 1.5 to 1.8 ns short once routed (release run 2). Any delay chain that the setup repair
  # strings is taken out again before the hold repair.
  repair_design -max_wire_length 400
  repair_timing -setup -setup_margin 0.5 -repair_tns 100
  set chains [delay_chains]
  puts "ECO delay chains after setup repair [llength $chains]"
  if {$chains ne {}} {
    mend_chains_and_clocks $chains {} {}
    repair_timing -setup -setup_margin 0.5 -repair_tns 100
  }
  repair_timing -hold -hold_margin 0.08
  slack_summary repaired

  legalize_changes $before
}

write_db $::env(FLOW_OUT)/eco_placed.odb
