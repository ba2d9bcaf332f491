# Shared steps of the ECO rounds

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

# Placement of every instance, to find what a repair adds, resizes or moves
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $snapshot
}

proc unchanged {snapshot inst} {
  set name [$inst getName]
  return [expr {[dict exists $snapshot $name] && [dict get $snapshot $name] eq \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# Legalization that moves only new and resized cells: every unchanged cell is locked around it
proc legalize_changes {snapshot} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[unchanged $snapshot $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "ECO [llength $locked] cells held in legalization"
}

# Rerouted long nets can break the antenna rule again, so each gets a diode and the router runs once more, up to
# three times. Fill cells leave the diodes no room, so they go first and come back after.
proc antenna_rounds {route_command} {
  set reports $::env(FLOW_OUT)/reports
  for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $reports/eco_antennas_$round.rpt]
    puts "ECO antenna round $round: $antennas nets"
    if {$antennas == 0} {
      break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    source $::env(FLOW_DIR)/supplies.tcl
    uplevel #0 $route_command
  }
  puts "ECO antenna nets [check_antennas -report_file $reports/eco_antennas.rpt]"
}

# A signal net with two or more pins and no wire is open, and the stage stops on it. A port's net that ends on
# its pad needs no wire, since the port's pin lies on the pad's bond opening.
proc check_unrouted {} {
  set unrouted {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] == 1 && [llength [$net getITerms]] == 1 \
        && [[[lindex [$net getITerms] 0] getInst] isPad]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  puts "ECO unrouted nets [llength $unrouted] [lrange $unrouted 0 9]"
  if {$unrouted ne {}} {
    error "ECO left [llength $unrouted] nets without wires"
  }
}
