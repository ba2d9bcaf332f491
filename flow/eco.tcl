# ECO on the routed chip: repair from extracted parasitics, then an incremental route
set corners {slow fast}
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

proc slack_summary {step} {
  set worst 0.0
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "ECO %s %s setup %.3f ns, hold %.3f ns" $step $corner $setup $hold]
    set worst [expr {min($worst, $setup, $hold)}]
  }
  return $worst
}

# Antennas that detailed routing made, and timing misses on extracted parasitics
set antennas [check_antennas -report_file $::env(FLOW_OUT)/reports/eco_antennas_before.rpt]
set worst [slack_summary routed]
puts "ECO routed antenna nets $antennas"
set block [ord::get_db_block]
if {$worst < 0.0 || $antennas > 0} {
  # Instances before repair, to find what the repair adds, resizes or moves
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  # Repair works on estimates with the correlated wire values, since the SPEF cannot follow the nets that
  # repair changes. Repair with the loaded global routes active stopped on nets that detailed routing had
  # moved (RSZ-0074, GRT-0703), so the incremental global route starts only after repair.
  remove_fillers
  estimate_parasitics -placement
  slack_summary estimated
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 0.03
  detailed_placement
  estimate_parasitics -placement
  slack_summary repaired

  # Nets of new, resized or moved cells lose their wires and are routed again. The global router takes them up
  # incrementally, beside the routes of every other net: a fresh global route would see the kept wires as
  # obstructions and hand the detailed router congested guides (DRT-0352).
  global_route -start_incremental
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] [list $net $term]
      }
    }
  }
  # Wires of untouched nets next to a changed cell can leave its pins without an access point (DRT-1231), so the
  # nets of every cell within a few microns of a changed cell, in its row and the rows above and below, are routed
  # again as well.
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {!([dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]])} {
      lappend changed [$inst getBBox]
    }
  }
  set bucket 20000
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isPad]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend cells [expr {[$box yMin] / 3780}],[expr {[$box xMin] / $bucket}] $inst
  }
  proc neighbour_nets {margin} {
    global changed cells bucket touched
    set found {}
    foreach box $changed {
      set row [expr {[$box yMin] / 3780}]
      set column [expr {[$box xMin] / $bucket}]
      foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
        foreach c [list [expr {$column - 1}] $column [expr {$column + 1}]] {
          if {![dict exists $cells $r,$c]} {
            continue
          }
          foreach other [dict get $cells $r,$c] {
            set near [$other getBBox]
            if {[$near xMax] + $margin < [$box xMin] || [$near xMin] - $margin > [$box xMax]} {
              continue
            }
            foreach term [$other getITerms] {
              set net [$term getNet]
              if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                dict set found [$net getName] [list $net $term]
              }
            }
          }
        }
      }
    }
    return $found
  }
  set neighbours [neighbour_nets 5000]
  puts "ECO [dict size $neighbours] nets of neighbouring cells"
  set touched [dict merge $touched $neighbours]
  dict for {name entry} $touched {
    lassign $entry net term
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # Connecting a pin again marks the net for the incremental global route.
    $term disconnect
    $term connect $net
  }
  puts "ECO [dict size $touched] nets to route again"
  global_route -end_incremental
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  source $::env(FLOW_DIR)/supplies.tcl

  # A pin that the kept wires leave without access stops the router (DRT-1231). The nets of cells within 20 um
  # then lose their wires too, and after a second stop every signal wire goes and the whole chip is routed again
  # along its guides.
  set drc_report $::env(FLOW_OUT)/reports/eco_drc.rpt
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
    puts "ECO incremental route stopped: $message"
    set wider [neighbour_nets 20000]
    dict for {name entry} $wider {
      set net [lindex $entry 0]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set touched [dict merge $touched $wider]
    puts "ECO [dict size $touched] nets to route again"
    if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]} {
      puts "ECO incremental route stopped again: $message"
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    }
  }

  # Rerouted long nets can break the antenna rule again, so each gets a diode and the router runs once more, up to
  # three times. Fill cells leave the diodes no room, so they go first and come back after.
  for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $::env(FLOW_OUT)/reports/eco_antennas_$round.rpt]
    puts "ECO antenna round $round: $antennas nets"
    if {$antennas == 0} {
      break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    source $::env(FLOW_DIR)/supplies.tcl
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  }
  puts "ECO repaired antenna nets [check_antennas -report_file $::env(FLOW_OUT)/reports/eco_antennas.rpt]"
}

write_db $::env(FLOW_OUT)/eco.odb
