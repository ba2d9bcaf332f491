# ECO on the routed chip: repair from extracted parasitics, then an incremental route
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

  # Repair reads the extracted parasitics of every net it leaves alone, the clock tree's among them, so that hold
  # repair sees the routed skew. Repair on placement estimates in run flow6 met setup and hold there and missed
  # both by 0.22 and 0.27 ns once extracted. A net that repair changes loses its SPEF parasitics (EST-0027), and
  # the margins allow for that.
  remove_fillers
  repair_design
  repair_timing -setup -setup_margin 0.1 -repair_tns 100
  repair_timing -hold -hold_margin 0.08
  slack_summary repaired

  # Only new and resized cells move in legalization: every unchanged cell is locked around it.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "ECO [llength $locked] cells held in legalization"

  # Cells that repair adds, resizes or moves
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {!([dict exists $before $name] && [dict get $before $name] eq \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]])} {
      lappend changed [$inst getBBox]
    }
  }
  puts "ECO [llength $changed] cells added, resized or moved"

  # Cells by row and by 20 um column, to find the neighbours of a box
  set bucket 20000
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isPad]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend cells [expr {[$box yMin] / 3780}],[expr {[$box xMin] / $bucket}] $inst
  }
  # Signal nets of every cell within margin of one of the boxes, in its row and the rows above and below
  proc nets_near {boxes margin} {
    global cells bucket
    set found {}
    set reach [expr {$margin / $bucket + 1}]
    foreach box $boxes {
      set row [expr {[$box yMin] / 3780}]
      set column [expr {[$box xMin] / $bucket}]
      for {set r [expr {$row - 1}]} {$r <= $row + 1} {incr r} {
        for {set c [expr {$column - $reach}]} {$c <= $column + $reach} {incr c} {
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
              if {$net ne "NULL" && ![$net isSpecial]} {
                dict set found [$net getName] [list $net $term]
              }
            }
          }
        }
      }
    }
    return $found
  }
  # Wires go, and the incremental global route takes the nets up again beside the routes of every other net; a
  # fresh global route would see the kept wires as obstructions and hand the detailed router congested guides
  # (DRT-0352). Connecting a pin again marks its net for the incremental global route.
  proc route_again_global {nets} {
    global_route -start_incremental
    dict for {name entry} $nets {
      lassign $entry net term
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $term disconnect
      $term connect $net
    }
    global_route -end_incremental
    puts "ECO [dict size $nets] nets routed again"
  }
  # Wires of untouched nets beside a changed cell can leave its pins without an access point (DRT-1231), so the
  # nets of every cell within 5 um of a changed cell go as well.
  route_again_global [nets_near $changed 5000]
  repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 20
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  source $::env(FLOW_DIR)/supplies.tcl

  # The detailed route. Where it stops on a pin without an access point (DRT-1231), the nets of the cells within
  # 10 um of that pin's cell are routed again, globally and in detail, up to six times. In run flow6 a fallback that
  # routed the whole chip again along the kept guides ended with 44 open nets, so there is none.
  set drc_report $::env(FLOW_OUT)/reports/eco_drc.rpt
  proc eco_detailed_route {} {
    global block drc_report
    for {set attempt 1} {$attempt <= 6} {incr attempt} {
      utl::teeStringBegin
      set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
      set output [utl::teeStringEnd]
      if {!$failed} {
        return
      }
      set boxes {}
      foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
        set pin [string map {\\ {}} $pin]
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        puts "ECO attempt $attempt: no access point for $pin"
        if {$inst ne "NULL"} {
          lappend boxes [$inst getBBox]
        }
      }
      if {$boxes eq {}} {
        error "ECO detailed route stopped: $message"
      }
      route_again_global [nets_near $boxes 10000]
    }
    error "ECO detailed route stopped six times on pins without access"
  }
  eco_detailed_route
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
    eco_detailed_route
  }
  puts "ECO repaired antenna nets [check_antennas -report_file $::env(FLOW_OUT)/reports/eco_antennas.rpt]"
}

# A signal net with two or more pins and no wire is open: it is routed again once, and the stage fails on any left.
proc unrouted_nets {} {
  global block
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      set term [lindex [$net getITerms] 0]
      dict set found [$net getName] [list $net $term]
    }
  }
  return $found
}
set unrouted [unrouted_nets]
puts "ECO unrouted nets [dict size $unrouted] [lrange [dict keys $unrouted] 0 9]"
if {[dict size $unrouted] > 0} {
  route_again_global $unrouted
  eco_detailed_route
  set unrouted [unrouted_nets]
  puts "ECO unrouted nets after a second route [dict size $unrouted] [lrange [dict keys $unrouted] 0 9]"
}
if {[dict size $unrouted] > 0} {
  error "ECO left [dict size $unrouted] nets without wires"
}

write_db $::env(FLOW_OUT)/eco.odb
