# Route of the repaired chip, in a session of its own
# An incremental detailed route after the repair stopped on DRT-1231 (pins of unchanged cells without access
# points), twice in run flow6 and again after the nets around those pins had lost their wires. A fresh session
# analyses pin access for every cell, as the route stage does, so the chip is routed again in full.
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/eco_common.tcl
read_db $::env(FLOW_OUT)/eco_placed.odb
source $::env(FLOW_DIR)/rc.tcl
source $::env(FLOW_DIR)/routing.tcl
set reports $::env(FLOW_OUT)/reports
set block [ord::get_db_block]

# Global route without the old wires
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# A signal port's pin lies on its pad's bond opening, so its net needs no wire. The global router still routes
# such nets and, here though not in the route stage, overflowed by one track at five north pads. They are held as
# special nets without guides, which both routers then leave alone, until the route is done.
set pad_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    continue
  }
  set term [lindex [$net getITerms] 0]
  if {[[$term getInst] isPad]} {
    $net setSpecial
    $net clearGuides
    lappend pad_nets $net
  }
}
puts "ECO [llength $pad_nets] port nets held out of routing"
global_route -congestion_report_file $reports/eco_congestion.rpt -verbose

# Antennas, fill cells, detailed route
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
source $::env(FLOW_DIR)/supplies.tcl
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

antenna_rounds {detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1}
check_unrouted

foreach net $pad_nets {
  $net clearSpecial
}
write_db $::env(FLOW_OUT)/eco.odb
