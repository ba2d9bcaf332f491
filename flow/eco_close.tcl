# Closing ECO: the last setup, hold, slew and capacitance misses of the routed chip, mended on its own extraction
# with as few changes as will do, then an incremental route
# The ECO rounds before it repair the whole chip with wide margins and reroute tens of thousands of nets, and each
# such route brings new misses of a few hundred picoseconds. Here the routed database is changed only where a
# check misses, mostly by sizing cells in place, so that the nets keep their routes and their extraction.
# Each round reads the database and parasitics of the one before and writes close_ROUND.odb. A round also brings
# each SRAM's clock lead back into its window (flow/eco_lead.tcl).
set corners {slow typ fast}
set round $::env(ECO_ROUND)
set from $::env(ECO_FROM)
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/constraints.tcl
source $::env(FLOW_DIR)/eco_common.tcl
source $::env(FLOW_DIR)/eco_free.tcl
source $::env(FLOW_DIR)/eco_lead.tcl
read_db $::env(FLOW_OUT)/$from.odb
set_dont_use [concat $dont_use sg13g2_buf_1]
set ::clock_tree_built 1
read_constraints flow
set parasitics_from $from
read_parasitics $parasitics_from
source $::env(FLOW_DIR)/routing.tcl
set reports $::env(FLOW_OUT)/reports
set block [ord::get_db_block]

# Drivers of the nets whose pins break the slew or capacitance limit, without the pad pins that face the board
proc electrical_drivers {} {
  global block
  set drivers [dict create]
  foreach check {-max_slew -max_capacitance} {
    tee -variable report -quiet [list report_check_types $check -violators]
    foreach line [split $report "\n"] {
      if {![regexp {^\s*(\S+)\s.*\(VIOLATED\)} $line -> pin] || [string first / $pin] < 0 \
          || [string match u_pad_* $pin]} {
        continue
      }
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" && [set cell [get_cells -quiet $name]] ne ""} {
        set inst [sta::sta_to_db_inst $cell]
      }
      if {$inst eq "NULL"} {
        error "ECO close: no instance for the pin $pin"
      }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      set driver [driver_term $net]
      if {$driver eq "NULL"} {
        error "ECO close: the net of $pin has no driving cell"
      }
      dict set drivers [[$driver getInst] getName] $pin
    }
  }
  return $drivers
}

# A driver over its limit takes the strongest cell of its kind up to drive 8: the misses here are buffers from
# placement whose nets the ECO rounds lengthened, 0.34 to 0.43 pF on a buf_1 whose limit is 0.3 pF (release run 4).
proc upsize {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master -> kind drive]} {
    return ""
  }
  foreach size {8 4 2} {
    if {$size > $drive && [set stronger [[ord::get_db] findMaster ${kind}_$size]] ne "NULL"} {
      $inst swapMaster $stronger
      return ${kind}_$size
    }
  }
  return ""
}

# Clock cells that drive a long wire
# The tree stage sizes each group's delay chain for 0.28 to 0.66 ns a cell, but a chain's last cell can end up
# driving its subtree over a long wire. In release run 7 the assembler's head_word group hung behind a
# dlygate4sd1_1 with 225 fF of load, 1.42 ns of output slew and 1.17 ns of delay, and its paths into the
# write_data group missed setup by 0.384 ns at sign-off. A register-level gate, which the kit has only at drive
# 1, does the same: in release run 11 the head_word group's gate drove 154 fF over its wire with 0.97 ns of
# slew and 0.82 ns of delay, the group's clock came 1.4 ns after write_data's, and those paths missed by 0.72 ns.
# Such a cell, with more than 0.9 ns of output slew, gets a buf_8 beside it for the wire.
proc overloaded_clock_cells {} {
  set cells {}
  foreach cell [concat [get_cells -quiet clock_delay_*] [get_cells -hierarchical -quiet -filter "ref_name == sg13g2_slgcp_1"]] {
    set output [expr {[get_property $cell ref_name] eq "sg13g2_slgcp_1" ? "GCLK" : "X"}]
    set pin [get_pins [get_full_name $cell]/$output]
    if {[get_property $pin slew_max] > 0.9} {
      lappend cells [list [sta::sta_to_db_inst $cell] $output]
    }
  }
  return $cells
}

# Side enable flops late for their own wake
# Each side's enable flops sit beside their gates at the core_clk pad, so they take their clock about 3 ns
# before the gated groups that launch the wake terms, among them the pacer's removal compare on system time
# (design review W4). A flop that misses setup from such a launch while its own output, which only reaches its
# side gate's enable, has time to spare takes delay cells in front of its clock pin, 0.21 ns each at slow, for its
# miss and 0.3 ns more.
proc side_flop_skew {} {
  global round
  set skewed {}
  set index 0
  foreach cell [get_cells -quiet {u_core/side_hold* u_core/side_enable*}] {
    set name [get_full_name $cell]
    set setup [get_property [get_pins $name/D] slack_max]
    set spare [get_property [get_pins $name/Q] slack_max]
    if {$setup >= 0.0} {
      continue
    }
    set count [expr {int(ceil((0.3 - $setup) / 0.21))}]
    if {$spare - $count * 0.21 < 2.0} {
      puts [format "ECO close: side flop %s misses %.3f ns with %.3f ns spare at its output, left to repair" \
        $name $setup $spare]
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    delay_clock_pin $inst $count close${round}_side$index
    puts [format "ECO close: side flop %s misses %.3f ns, %d delay cells on its clock pin" $name $setup $count]
    lappend skewed $inst
    incr index
  }
  return $skewed
}

# Port registers away from the clock's mean arrival
# Sign-off holds the registers on core_clk's port paths within 0.5 ns of the mean clock arrival of all its
# registers. The ECO rounds compare a port register with the mean of the port registers alone, and in release
# run 10 the BIST status registers, 0.7 ns late behind their group's balancing delay cell, pulled that mean up,
# so cue_irq and four scan chain tails took delay cells as well: sign-off then read bist_fail 1.08 ns after the
# mean of 4.95 ns, and bist_done and cue_irq 0.74 ns. A late port register is moved, alone, to the latest net
# of its own clock path that the clock reaches by the mean, never past a clock gate, whose output is the
# earliest net it may take, nor onto a net that already drives eight pins, the kit's fanout limit: the four
# scan chain tails of release run 10 went to a split buffer's net and gave it 12. A buf_8 beside that net's
# driver drives the wire when the register is over 300 um away, or when the driver is weaker than a buf_4:
# bist_fail on its group gate's own output read 228.9 ps of clock slew at typical, against 150 ps (run
# quick10c). Buffers and delay cells that no longer drive anything go. An early one takes delay cells as in
# the ECO rounds.
proc clock_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

proc port_registers {} {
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
  return $ports
}

proc port_register_skew {label} {
  set mean [clock_mean]
  set late {}
  set early {}
  dict for {name cell} [port_registers] {
    set arrival [get_property [clock_pin_of $cell] arrival_max_rise]
    puts [format "ECO %s: port register %s clock at %.3f ns, mean %.3f ns" $label $name $arrival $mean]
    if {$arrival > $mean + 0.3} {
      lappend late [list [sta::sta_to_db_inst $cell] $arrival]
    } elseif {$arrival < $mean - 0.3} {
      lappend early [list [sta::sta_to_db_inst $cell] [expr {int(round(($mean - $arrival) / 0.21))}]]
    }
  }
  return [list $mean $late $early]
}

proc drop_unloaded {net} {
  set block [ord::get_db_block]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    foreach term [$net getITerms] {
      if {[$term isInputSignal]} {
        return
      }
    }
    set driver [driver_term $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    puts "ECO close: [$inst getName] drives nothing and goes"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc input_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc retap_port_register {inst mean index} {
  global block
  set term [$inst findITerm CLK]
  set net [$term getNet]
  set tap $net
  while {1} {
    set driver [driver_term $tap]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set pin [get_pins -of_objects [sta::find_instance [[$driver getInst] getName]] -filter "direction == output"]
    if {[get_property $pin arrival_max_rise] <= $mean + 0.1} {
      break
    }
    # The driver goes with the move when it drives this path alone, and its pin on the net above is then free.
    set upstream [[[$driver getInst] findITerm A] getNet]
    if {[input_count $upstream] + 1 - ([input_count $tap] == 1) > 8} {
      break
    }
    set tap $upstream
  }
  if {$tap eq $net} {
    return {}
  }
  $term disconnect
  set source [driver_term $tap]
  lassign [[$source getInst] getLocation] sx sy
  lassign [$inst getLocation] x y
  set touched [list $tap]
  if {abs($x - $sx) + abs($y - $sy) > 300000 || ![regexp {^sg13g2_buf_(4|8|16)$} [[[$source getInst] getMaster] getName]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clock_eco_port_$index]
    set branch [odb::dbNet_create $block clock_eco_port_${index}_net]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm X] connect $branch
    $buffer setLocation $sx $sy
    $buffer setPlacementStatus PLACED
    $term connect $branch
  } else {
    $term connect $tap
  }
  puts "ECO close: port register [$inst getName] moves from [$net getName] to [$tap getName]"
  drop_unloaded $net
  return $touched
}

set worst [slack_summary "close round $round routed"]
set slow_cells [overloaded_clock_cells]
puts "ECO close round $round routed: [llength $slow_cells] clock cells over 0.9 ns of output slew"
if {[llength $slow_cells] > 0} {
  set worst -1.0
}
set drivers [electrical_drivers]
puts "ECO close round $round routed: [dict size $drivers] drivers over the slew or capacitance limit"
set lead_out [lead_misses [sram_leads] "close round $round routed"]
puts "ECO close round $round routed: [dict size $lead_out] SRAM clock leads outside $lead_low to $lead_high ns"
lassign [port_register_skew "close round $round routed"] clock_mean late_ports early_ports
puts "ECO close round $round routed: [llength $late_ports] port registers late, [llength $early_ports] early"
if {$worst >= 0.0 && [dict size $drivers] == 0 && [dict size $lead_out] == 0 && $late_ports eq {} && $early_ports eq {}} {
  puts "ECO close round $round met"
} else {
  remove_fillers
  set before [placement_snapshot]
  # The incremental global route takes only the nets that change after it starts. A net made before it stayed
  # without a route unless its cells moved in legalization (four nets of release run 11's first closing ECO), so
  # it starts ahead of every edit.
  global_route -start_incremental
  dict for {name pin} $drivers {
    set inst [$block findInst $name]
    set was [[$inst getMaster] getName]
    set now [upsize $inst]
    puts "ECO close: driver $name of $pin, $was to [expr {$now eq {} ? {no stronger cell} : $now}]"
  }
  foreach entry $slow_cells {
    lassign $entry delay pin
    set name "[$delay getName]_drive"
    set output [[$delay findITerm $pin] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach term [$output getITerms] {
      if {[$term isInputSignal]} {
        $term disconnect
        $term connect $net
      }
    }
    [$buffer findITerm A] connect $output
    [$buffer findITerm X] connect $net
    $buffer setLocation {*}[$delay getLocation]
    $buffer setPlacementStatus PLACED
    puts "ECO close: clock cell [$delay getName] drives its subtree through $name"
  }
  set lead_nets [lead_trim $lead_out]
  set index 0
  foreach entry $late_ports {
    lappend lead_nets {*}[retap_port_register [lindex $entry 0] $clock_mean close${round}_$index]
    incr index
  }
  foreach entry $early_ports {
    lassign $entry inst count
    delay_clock_pin $inst $count close${round}_port$index
    puts "ECO close: port register [$inst getName] takes $count delay cells"
    incr index
  }
  set skewed [side_flop_skew]
  # The edits above change the database under the estimates, and repair would stop on it (EST-0104).
  read_parasitics $parasitics_from

  # Setup first by sizing and pin swaps alone, which keep every net and its route; only what that leaves is
  # buffered. The margins are small, since the changed nets keep their extraction: on release run 4's routed
  # chip, 16 cells sized up took setup from -0.440 to 0 ns with 0.1 ns of margin, and 14 hold buffers took hold
  # from -0.111 to +0.083 ns (trial close-probe).
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -sequence "sizeup,swap"
  slack_summary "close round $round sized"
  repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin 0.08
  set worst [slack_summary "close round $round repaired"]
  lead_misses [sram_leads] "close round $round repaired"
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
  foreach net $lead_nets {
    incr freed [free_wire $net]
  }
  puts "ECO close round $round: $changed cells changed, $freed nets lose their wires"
  global_route -end_incremental -congestion_report_file $reports/close_${round}_congestion.rpt
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  source $::env(FLOW_DIR)/supplies.tcl

  proc route_changes {} {
    detailed_route -output_drc $::env(FLOW_OUT)/reports/close_${::round}_drc.rpt -droute_end_iter 64 -verbose 1
  }
  route_changes
  antenna_rounds route_changes
  antenna_rounds route_changes
  check_unrouted
}

write_db $::env(FLOW_OUT)/close_$round.odb
