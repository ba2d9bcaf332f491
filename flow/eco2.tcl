# Later ECO rounds: repair from the rerouted chip's own extraction, then an incremental route
# Each round reads the database and parasitics of the one before and writes eco2_ROUND.odb.
set corners {slow typ fast}
set round $::env(ECO_ROUND)
set from $::env(ECO_FROM)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/eco_common.tcl
read_db $::env(FLOW_OUT)/$from.odb
# No buf_1 in ECO repair: a buf_1 that repair put on a long wire drove 0.295 pF with 1.36 ns of delay once routed,
# in the assembler's worst path of release run 2.
set_dont_use [concat $dont_use sg13g2_buf_1]
set ::clock_tree_built 1
read_constraints flow
set parasitics_from $from
read_parasitics $parasitics_from
source $::env(FLOW_DIR)/routing.tcl
set reports $::env(FLOW_OUT)/reports
set block [ord::get_db_block]

source $::env(FLOW_DIR)/eco_free.tcl

set worst [slack_summary "round $round routed"]
set slew_pins [electrical_misses -max_slew]
set cap_pins [electrical_misses -max_capacitance]
# Delay chains, slow clock pins and early port registers are mended in the first ECO, ahead of its full route;
# here they are only counted.
puts "ECO round $round routed: slew $slew_pins pins, capacitance $cap_pins pins, antenna nets\
  [check_antennas -report_file $reports/eco2_${round}_antennas_before.rpt], delay chains\
  [llength [delay_chains]], clock nets over 0.25 ns [llength [slow_clock_nets]], early port registers\
  [llength [early_port_registers "round $round"]]"
if {$worst >= 0.0 && $slew_pins == 0 && $cap_pins == 0} {
  puts "ECO round $round met"
} else {
  # Removing the fill cells edits the database under the estimates, and repair would stop on it (EST-0104), so the
  # parasitics are read again after it.
  remove_fillers
  read_parasitics $parasitics_from
  global_route -start_incremental
  set before [placement_snapshot]

  # A net that repair adds or changes is timed on placement estimates until the next extraction, and new buffers
  # on long wires came out up to 18% over their capacitance limit and 0.13 ns slower once routed (run flow11).
  # Repair therefore aims at 70% of the slew and capacitance limits and keeps a setup margin of 0.5 ns: a second
  # round with 0.5 ns and no buf_1 took the routed worst slack from -1.71 to -0.80 ns (trial eco3b), and most of
  # what was left lay in a delay chain, which the first ECO now takes out. Hold repaired to +0.05 ns came out at
  # -0.10 ns on a scan link once rerouted (run flow12), so hold keeps 0.15 ns.
  repair_design -max_wire_length 400 -slew_margin 30 -cap_margin 30
  # Buffer removal inside the incremental route stopped on GRT-0703 (release run 4), as remove_buffers did, so
  # setup repair here only sizes, swaps, buffers and clones.
  repair_timing -setup -setup_margin 0.5 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.15
  slack_summary "round $round repaired"
  legalize_changes $before

  index_placement
  set changed 0
  set freed 0
  foreach inst [$block getInsts] {
    if {![unchanged $before $inst] && ![$inst isBlock] && ![$inst isPad]} {
      incr changed
      lassign [$inst getLocation] x y
      incr freed [free_around $x $y 5000]
    }
  }
  puts "ECO $changed cells changed, $freed nets lose their wires"
  global_route -end_incremental -congestion_report_file $reports/eco2_${round}_congestion.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  source $::env(FLOW_DIR)/supplies.tcl

  # An incremental route that stopped on DRT-1231 (a pin without access point) left its partial wires behind,
  # and each attempt after it started from more violations (run flow12), so the stage stops instead.
  proc route_changes {} {
    detailed_route -output_drc $::env(FLOW_OUT)/reports/eco2_${::round}_drc.rpt -droute_end_iter 64 -verbose 1
  }
  route_changes

  # Three rounds of diodes left two antenna nets in trial run flow11, so up to six are allowed here.
  antenna_rounds route_changes
  antenna_rounds route_changes
  check_unrouted
}

write_db $::env(FLOW_OUT)/eco2_$round.odb
