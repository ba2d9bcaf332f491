# Global route, antenna repair, fill cells and detailed route
set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/constraints.tcl
read_db $::env(FLOW_OUT)/cts.odb
set_dont_use $dont_use
set ::clock_tree_built 1
read_constraints flow
source $::env(FLOW_DIR)/parasitics.tcl
source $::env(FLOW_DIR)/routing.tcl
set reports $::env(FLOW_OUT)/reports
set block [ord::get_db_block]

# Antenna diodes at the SRAMs
# The SRAMs' abstracts state no gate area, so the router's antenna check sees neither their inputs nor the gates
# that their outputs drive. Each such net gets a diode beside the pin, except a tie cell's, whose diffusion
# protects it already.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set protected {}
proc add_diode {net x y} {
  global block diode_master protected
  set diode [odb::dbInst_create $block $diode_master "sram_antenna_[dict size $protected]"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set tied 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    if {[$term isInputSignal]} {
      set key "[$inst getName] [$net getName]"
      if {![dict exists $protected $key]} {
        set box [$term getBBox]
        add_diode $net [$box xMin] [$box yMin]
        dict set protected $key 1
      }
    } elseif {[$term isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![[$load getInst] isBlock]} {
          set key "[[$load getInst] getName] [$net getName]"
          add_diode $net {*}[[$load getInst] getLocation]
          dict set protected $key 1
        }
      }
    }
  }
}
puts "ROUTE [dict size $protected] antenna diodes at SRAM pins"
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/supplies.tcl

proc slack_summary {step} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    puts [format "ROUTE %s %s setup %.3f ns, hold %.3f ns" $step $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}

# Global route, which stops on any overflow
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
slack_summary global

# Repair on the global route's parasitics, then a whole new global route. Repair inside an
# incremental global route stopped release run 12 with GRT-0228 (an edge usage of 65533 against a
# limit of 3400, an underflow of the incremental router's edge count) in its first setup pass.
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -congestion_report_file $reports/route_congestion_repaired.rpt -verbose
estimate_parasitics -global_routing
slack_summary repaired
write_db $::env(FLOW_OUT)/route_global.odb

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement -verbose

# Fill cells ahead of detailed routing, where they stay clean
# Decap cells are left out because they break M1.b next to some cells.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
source $::env(FLOW_DIR)/supplies.tcl

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# The routed database and DEF go out before any extraction, which would drop the router's patches.
write_db $::env(FLOW_OUT)/route.odb
write_def $::env(FLOW_OUT)/route.def
