# Shared steps of the ECO rounds

# Placement estimates for every net, then the extracted parasitics over them. A net that repair changes is
# estimated again from its pins instead of losing its wire (EST-0027): a buffer that repair put on a routed net
# was timed with no wire at all without the estimates.
proc read_parasitics {from} {
  source $::env(FLOW_DIR)/rc.tcl
  estimate_parasitics -placement
  foreach corner $::corners {
    read_spef -corner $corner $::env(FLOW_OUT)/${from}_$corner.spef
  }
}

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

# Delay chains that repair built
# On extracted parasitics, a net that repair adds has no wire until the next extraction (EST-0027), so a run of
# buffers looks almost free. The first ECO of release run 2 so strung 22 rebuffer cells, each driving only the next
# and all within 30 um, on the assembler's worst path: 2.6 ns of pure delay that later rounds kept. Such a chain
# (three or more rebuffer cells in series, one load each, within 100 um of each other) is removed, and the path
# is repaired again.
proc delay_chains {} {
  set block [ord::get_db_block]
  set next [dict create]
  set fed [dict create]
  foreach inst [$block getInsts] {
    if {![string match *rebuffer* [$inst getName]] || [set out [$inst findITerm X]] eq "NULL" \
        || [set net [$out getNet]] eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        lappend loads [$term getInst]
      }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
      dict set next [$inst getName] [[lindex $loads 0] getName]
      dict set fed [[lindex $loads 0] getName] 1
    }
  }
  set chains {}
  foreach name [dict keys $next] {
    if {[dict exists $fed $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    set xs {}
    set ys {}
    foreach member $chain {
      lassign [[$block findInst $member] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $chain] >= 3 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] <= 100000 \
        && [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= 100000} {
      lappend chains $chain
    }
  }
  return $chains
}

# Register clock pins over the slew limit
# Sign-off allows 150 ps at the typical corner, which is about 0.24 ns at the slow corner that the slew property
# gives here (0.305 ns slow for 197 ps typical, 0.244 ns slow under 150 ps, release run 2). A clock net whose
# register pins read over 0.25 ns gets a buf_8 for a weaker driver, or, where it has a buf_8 and one or two loads
# beyond 300 um, those loads go behind a buf_8 of their own beside the driver, so that the near registers no
# longer see the long wire: the side gates' hold flops shared such a net with a leaf buffer 715 um away (release
# run 2). A net with more far loads is a tree branch, whose balance a new buffer would upset; it is only reported.
proc slow_clock_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    foreach term [$net getITerms] {
      set master [[[$term getInst] getMaster] getName]
      if {[$term isInputSignal] && [regexp {^sg13g2_(sdf|df|dl)} $master]} {
        set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        if {$pin ne "" && [get_property $pin slew_max_rise] > 0.25} {
          lappend nets $net
          break
        }
      }
    }
  }
  return $nets
}

proc driver_term {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc repair_clock_net {net index} {
  set block [ord::get_db_block]
  set driver [driver_term $net]
  if {$driver eq "NULL"} {
    return "no driver"
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    return "driver [$inst getName] to buf_8"
  }
  lassign [$inst getLocation] dx dy
  set far {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lassign [[$term getInst] getLocation] x y
      if {abs($x - $dx) + abs($y - $dy) > 300000} {
        lappend far $term
      }
    }
  }
  if {$far eq {} || [llength $far] > 2} {
    return "[llength $far] loads beyond 300 um, left as it is"
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_eco_far_$index]
  set branch [odb::dbNet_create $block clkbuf_eco_far_${index}_net]
  $branch setSigType CLOCK
  foreach term $far {
    $term disconnect
    $term connect $branch
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $branch
  $buffer setLocation $dx $dy
  $buffer setPlacementStatus PLACED
  return "[llength $far] loads beyond 300 um behind [$buffer getName]"
}

# core_clk port registers too early
# Sign-off holds the clock arrivals of the registers at a clock's ports within 0.5 ns of their mean. The BIST
# status registers, on the short tree of the BIST clock gate, came 0.503 ns early at the slow corner in release
# run 2 and 0.25 ns early on this flow's parasitics, and sign-off's own extraction reads them about 0.25 ns
# earlier than this flow's. A port register more than 0.1 ns before the mean here takes a chain of dlygate4sd1_1
# cells in front of its clock pin, about 0.21 ns each at the slow corner, enough to bring it 0.1 ns past the
# mean: one cell left bist_done 0.26 ns early once routed (release run 3).
proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no CLK pin"
}

proc early_port_registers {label} {
  set registers [dict create]
  foreach cell [all_registers -clock core_clk -cells] {
    dict set registers [get_full_name $cell] $cell
  }
  set ports [dict create]
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "output"} {
      foreach start [get_fanin -to $port -flat -startpoints_only -only_cells] {
        set name [get_full_name $start]
        if {[dict exists $registers $name]} {
          dict set ports $name [dict get $registers $name]
        }
      }
    }
  }
  set arrivals [dict create]
  dict for {name cell} $ports {
    dict set arrivals $name [get_property [clock_pin_of $cell] arrival_max_rise]
  }
  if {[dict size $arrivals] == 0} {
    error "no core_clk port registers found"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set early {}
  dict for {name arrival} $arrivals {
    puts [format "ECO %s: port register %s clock at %.3f ns" $label $name $arrival]
    if {$arrival < $mean - 0.1} {
      set count [expr {int(ceil(($mean - $arrival + 0.1) / 0.21))}]
      lappend early [list [sta::sta_to_db_inst [dict get $ports $name]] $count]
    }
  }
  puts [format "ECO %s: %d core_clk port registers, mean clock arrival %.3f ns, %d more than 0.1 ns early" \
    $label [dict size $arrivals] $mean [llength $early]]
  return $early
}

proc delay_clock_pin {inst count index} {
  set block [ord::get_db_block]
  set term [$inst findITerm CLK]
  set net [$term getNet]
  $term disconnect
  for {set step 0} {$step < $count} {incr step} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] clock_eco_delay_${index}_$step]
    set branch [odb::dbNet_create $block clock_eco_delay_${index}_${step}_net]
    $branch setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $branch
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    set net $branch
  }
  $term connect $net
}

# Delay chains out, clock pins mended, ahead of the repair that times the result. Returns the cells whose nets
# changed, for the caller to reroute.
proc mend_chains_and_clocks {chains clock_nets early} {
  set block [ord::get_db_block]
  set touched {}
  foreach chain $chains {
    set first [[$block findInst [lindex $chain 0]] findITerm A]
    set driver [driver_term [$first getNet]]
    if {$driver ne "NULL"} {
      lappend touched [$driver getInst]
    }
    foreach term [[[[$block findInst [lindex $chain end]] findITerm X] getNet] getITerms] {
      if {[$term isInputSignal]} {
        lappend touched [$term getInst]
      }
    }
    puts "ECO delay chain of [llength $chain] from [lindex $chain 0] removed"
  }
  set index 0
  foreach net $clock_nets {
    puts "ECO clock net [$net getName]: [repair_clock_net $net $index]"
    lappend touched [[driver_term $net] getInst]
    incr index
  }
  foreach entry $early {
    lassign $entry inst count
    delay_clock_pin $inst $count $index
    lappend touched $inst
    puts "ECO port register [$inst getName] takes $count delay cells, clock_eco_delay_${index}_*"
    incr index
  }

  # The estimator follows every database edit, and repair stops on a net that an edit outside it left without an
  # estimate (EST-0104), so the parasitics are read again after the edits above.
  if {$clock_nets ne {} || $early ne {}} {
    read_parasitics $::parasitics_from
  }
  remove_chain_buffers $chains
  return $touched
}

# Chain buffers by object
# remove_buffers hands its arguments to get_cells as one list, whose string form doubles the backslash of an
# escaped name such as g_input\[1\]. Nothing then matches, and remove_buffers left with nothing strips every
# buffer in the design, the clock tree's too (release run 10's second tree stage: -11.1 ns). So the cells are
# found one by one, and a name that finds nothing stops the stage.
proc remove_chain_buffers {chains} {
  set cells {}
  set count 0
  foreach chain $chains {
    foreach name $chain {
      incr count
      set cell [sta::find_instance $name]
      if {$cell ne "NULL" && $cell ne ""} {
        lappend cells $cell
      }
    }
  }
  if {$count == 0} {
    return
  }
  if {[llength $cells] != $count} {
    error "delay chains: [llength $cells] of $count buffers found"
  }
  remove_buffers {*}$cells
}
