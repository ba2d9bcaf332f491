# Free tree sizes, balance, SRAM clock lead, repair at the slow and fast corners
# The second half of the tree stage, on the database of the first (cts.tcl)
set corners {slow fast}
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/constraints.tcl
read_db $::env(FLOW_OUT)/cts_built.odb
set_dont_use $dont_use
read_constraints flow
source $::env(FLOW_DIR)/parasitics.tcl
set block [ord::get_db_block]

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  return NULL
}

proc load_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      incr count
    }
  }
  return $count
}

set memories {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend memories $inst {}
  }
}
set root_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core/u_([a-z]+_side|core)_gate/u_cell$} [$inst getName]]} {
    lappend root_gates $inst
  }
}
set root_gate_names [lmap gate $root_gates {$gate getName}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Free core_clk tree on the smallest buffer that holds its slew
# The free tree toggles on every edge in idle, and the tree builder puts buf_8 everywhere, whose own internal
# power is about half of each cell's share there. From the leaves up, each buffer takes buf_2 or buf_4 where the
# slow corner's slew stays within FREE_CLOCK_PIN_SLEW at clock pins and 0.25 ns at buffer inputs. 0.11 ns at slow
# is about 0.075 ns at typical on the estimate, which leaves room for the routed wires under the 150 ps limit.
set free_clock_pin_slew [expr {[info exists ::env(FREE_CLOCK_PIN_SLEW)] ? $::env(FREE_CLOCK_PIN_SLEW) : 0.11}]
proc free_tree_levels {} {
  set block [ord::get_db_block]
  set levels {}
  set nets [list [$block findNet core_clk_free]]
  while {[llength $nets] > 0} {
    set level {}
    set next {}
    foreach net $nets {
      foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
          continue
        }

        # A dummy load of the tree builder drives nothing.
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend level $inst
          lappend next $output
        }
      }
    }
    if {[llength $level] > 0} {
      lappend levels $level
    }
    set nets $next
  }
  return [lreverse $levels]
}

proc slew_held {net} {
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set pin [get_pins [$term getName]]
    set bound [expr {[string match sg13g2_buf_* [[[$term getInst] getMaster] getName]] ? 0.25 : $::free_clock_pin_slew}]
    if {[get_property $pin slew_max] > $bound} {
      return 0
    }
  }
  return 1
}

# One level at a time, from the leaves up, with the estimate taken again after each change of sizes: replace_cell
# drops the estimate of the nets into the cell, and a net without one reads no wire. Sized one buffer at a time,
# the free tree of release run 6 read 0.034 ns at the clock pins of a net whose 700 um gave 0.56 ns at slow, and
# four of them missed the 150 ps limit once routed.
set resized {}
foreach level [free_tree_levels] {
  set pending {}
  foreach buffer $level {
    dict set pending $buffer [[$buffer getMaster] getName]
  }
  foreach master {sg13g2_buf_2 sg13g2_buf_4} {
    dict for {buffer original} $pending {
      replace_cell [get_cells [$buffer getName]] $master
    }
    estimate_parasitics -placement
    dict for {buffer original} $pending {
      if {[slew_held [[$buffer findITerm X] getNet]]} {
        dict incr resized $master
        dict unset pending $buffer
      }
    }
  }
  dict for {buffer original} $pending {
    replace_cell [get_cells [$buffer getName]] $original
  }
  estimate_parasitics -placement
}
puts "CTS free tree buffers resized: [join [lmap {master count} $resized {format "%d to %s" $count $master}] {, }]"

# Latest clock arrival of all corners, which is the slow corner's
proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

# Free tree nets above a flop up to the clock pad, nearest first
# Nets behind a unit or register gate are dropped, so an SRAM never takes its clock from a gated branch. The walk
# ends at a root gate, whose branch is the SRAMs' own, so that an SRAM clock stops with its side.
proc tree_above {flop} {
  set nets {}
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_IOPad* [$master getName]]} {
      lappend nets $net
      return $nets
    }
    if {[string match sg13g2_*gcp_* [$master getName]]} {
      if {[[$driver getInst] getName] in $::root_gate_names} {
        return $nets
      }
      set nets {}
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    }
    if {![string match sg13g2_buf_* [$master getName]] && ![string match sg13g2_dlygate* [$master getName]]} {
      return {}
    }
    lappend nets $net
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return {}
}

# Gated branches
# The tree builder balances a gated branch against a free one coarsely: flops behind a unit gate and a register
# gate came 1.3 ns after the free ones. Delay cells in each early gated group restore the balance, up to the 95th
# percentile of the clock's arrivals and at most 5.4 ns for core_clk. A cap of 4.7 ns left the assembler's
# head_word group 1.35 ns after its write_data group once routed, and the deep path between them 1.57 ns short
# of setup (release run at commit c804fbf); the groups above 5.4 ns are the front ends' deepest. Free
# groups get none, since a delay cell there toggles on every edge in idle; the free flops are the always-on
# group and the synchronizers, whose paths into the gated sides are repaired for hold instead. A group is the flops under a register gate, or under one leaf buffer of
# the free or unit trees. Under a register gate the cells go between the gate's output and its tree, so they
# toggle only while the gate is open. Ahead of the gate they would sit on the free trunk and toggle on every
# edge. Under a leaf buffer they go in front of the buffer.
proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_*gcp_* $master] || [string match sg13g2_IOPad* $master]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return NULL
}

proc flops_only {net} {
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && [[[$term getInst] getMaster] getName] ni $::scan_flops} {
      return 0
    }
  }
  return 1
}

set scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}
set delay_cells {}

# Free and gated arrivals
# The flops behind the root gates see their clock later than the free ones. The difference stays, because a delay
# chain on the free tree would toggle on every edge in idle.
proc under_root_gate {net} {
  set gate [gate_above $net]
  while {$gate ne "NULL" && ![string match sg13g2_IOPad* [[$gate getMaster] getName]]} {
    if {[$gate getName] in $::root_gate_names} {
      return 1
    }
    set gate [gate_above [[$gate findITerm CLK] getNet]]
  }
  return 0
}
if {[llength $root_gates] > 0} {
  set free {}
  set gated {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] ni $scan_flops} {
      continue
    }
    if {[under_root_gate [[$inst findITerm CLK] getNet]]} {
      lappend gated [arrival $pin]
    } else {
      lappend free [arrival $pin]
    }
  }
  set gated [lsort -real $gated]
  set free [lsort -real $free]
  puts [format "CTS free core_clk tree: %d flops from %.3f to %.3f ns, gated %d flops from %.3f to %.3f ns" \
    [llength $free] [lindex $free 0] [lindex $free end] [llength $gated] [lindex $gated 0] [lindex $gated end]]
}
foreach clock {core_clk ts_clk spi_sclk} {
  # Gates with a gate below them hold branches, not groups
  set parents {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] ni $scan_flops} {
      continue
    }
    set gate [gate_above [[$inst findITerm CLK] getNet]]
    while {$gate ne "NULL" && ![string match sg13g2_IOPad* [[$gate getMaster] getName]]} {
      set parent [gate_above [[$gate findITerm CLK] getNet]]
      if {$parent ne "NULL"} {
        dict set parents [$parent getName] 1
      }
      set gate $parent
    }
  }

  # Groups and their mean arrival
  set groups {}
  set members {}
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] getName] ni $scan_flops} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    set gate [gate_above $net]
    if {$gate eq "NULL"} {
      continue
    }
    if {$clock ne "spi_sclk" && [string match sg13g2_IOPad* [[$gate getMaster] getName]]} {
      continue
    }
    set time [arrival $pin]
    if {$clock eq "spi_sclk"} {
      # The SPI domain has flops on both edges: each counts from its own edge, half a period apart.
      set time [expr {fmod($time, 20.0)}]
    }
    lappend arrivals $time
    # A leaf net shared with gates gets its own buffer for the flops alone.
    set driver [driver_of $net]
    if {[string match sg13g2_*gcp_* [[$gate getMaster] getName]] && ![dict exists $parents [$gate getName]]} {
      set point [list [$gate findITerm GCLK]]
    } elseif {[string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] && [flops_only $net]} {
      set point [list [[$driver getInst] findITerm A]]
    } else {
      set point [list $net]
    }
    dict lappend groups $point $time
    dict lappend members $point [$inst findITerm CLK]
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  set target [lindex $arrivals [expr {int(0.95 * $count)}]]
  puts [format "CTS %s arrivals min %.3f, median %.3f, 95th percentile %.3f, max %.3f ns" $clock [lindex $arrivals 0] \
    [lindex $arrivals [expr {$count / 2}]] $target [lindex $arrivals end]]

  # ts_clk must reach every register within 3.5 ns of its pad, so its balance stops well short of that.
  if {$clock eq "ts_clk"} {
    set target [expr {min($target, 3.0)}]
  }
  if {$clock eq "core_clk"} {
    set target [expr {min($target, 5.4)}]
  }

  # Delay cells in front of each early group, the long cell first and the short one for the rest
  set added 0
  dict for {point times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set missing [expr {$target - $mean}]
    set chain {}
    while {$missing > 0.5} {
      lappend chain sg13g2_dlygate4sd3_1
      set missing [expr {$missing - 0.66}]
    }
    while {$missing > 0.15} {
      lappend chain sg13g2_dlygate4sd1_1
      set missing [expr {$missing - 0.28}]
    }
    if {[llength $chain] == 0} {
      continue
    }
    set loads [lindex $point 0]
    if {[string match *dbNet* $loads]} {
      lappend chain sg13g2_buf_4
      set net $loads
      set loads [dict get $members $point]
      set anchor [[lindex $loads 0] getInst]
    } elseif {[$loads isOutputSignal]} {
      set anchor [$loads getInst]
      set net [$loads getNet]
      set loads {}
      foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
          lappend loads $term
        }
      }
    } else {
      set net [$loads getNet]
      set anchor [$loads getInst]
    }
    foreach load $loads {
      $load disconnect
    }
    set location [$anchor getLocation]
    foreach cell $chain {
      set name "clock_delay_[llength $delay_cells]"
      set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
      [$delay findITerm A] connect $net
      set net [odb::dbNet_create $block "${name}_net"]
      $net setSigType CLOCK
      [$delay findITerm X] connect $net
      $delay setLocation {*}$location
      $delay setPlacementStatus PLACED
      lappend delay_cells $delay
      incr added
    }
    foreach load $loads {
      $load connect $net
    }
  }
  puts [format "CTS %s groups %d, target %.3f ns, %d delay cells" $clock [dict size $groups] $target $added]
}
detailed_placement
estimate_parasitics -placement

# SRAM clock lead
# Each SRAM's clock pins hang on a tree net above its pin flops, through a buffer placed at the pins, so the
# macro samples its inputs 0.6 to 1.0 ns before the flops launch new ones. That covers the macro's hold time
# of about 0.9 ns without delay cells on every input, and the address and data pins have the setup to spare.
# The tap is the lowest tree net that leads by enough, with 0.35 ns for the new buffer and its wire. Short delay
# cells between tap and buffer then trim the lead into its window, and a lead that stays short moves the tap
# one level up.
set lead_low 0.6
set lead_high 1.0
set lead_aim 0.8
set lead_buffer 0.35
set lead_step 0.28
set leads {}
foreach {inst clock_net} $memories {
  set macro [$inst getName]
  set wrapper [string range $macro 0 [string last / $macro]]
  set flops {}
  set sum 0.0
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[string first $wrapper $name] == 0 && [string match */CLK $name]} {
      lappend flops [sta::sta_to_db_inst [$pin instance]]
      set sum [expr {$sum + [arrival $pin]}]
    }
  }
  if {[llength $flops] == 0} {
    error "no flops in $wrapper for $macro"
  }
  set flop_mean [expr {$sum / [llength $flops]}]

  # The tree above the first flop that sees the clock without a gate
  set above {}
  foreach flop $flops {
    set above [tree_above $flop]
    if {[llength $above] > 1} {
      break
    }
  }
  if {[llength $above] < 2} {
    error "no ungated tree path to the flops of $wrapper"
  }
  set taps {}
  foreach net $above {
    set driver [driver_of $net]
    if {[load_count $net] < 8} {
      lappend taps [list $net [expr {$flop_mean - [arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]}]]
    }
  }
  set choice [expr {[llength $taps] - 1}]
  for {set index 0} {$index < [llength $taps]} {incr index} {
    if {[lindex $taps $index 1] >= $lead_aim + $lead_buffer} {
      set choice $index
      break
    }
  }
  dict set leads $macro [list $inst $taps $choice $flop_mean]
}

# Lead chain: tap, short delay cells, buffer, both clock pins
proc lead_chain {buffer tap count} {
  global block
  set name [$buffer getName]
  set input [$buffer findITerm A]
  set net [$input getNet]
  while {$net ne "NULL" && [set driver [driver_of $net]] ne "NULL" \
         && [string match ${name}_delay_* [[$driver getInst] getName]]} {
    set delay [$driver getInst]
    set upstream [[$delay findITerm A] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    set net $upstream
  }
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  set net $tap
  for {set index 0} {$index < $count} {incr index} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] ${name}_delay_$index]
    [$delay findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_delay_${index}_net]
    $net setSigType CLOCK
    [$delay findITerm X] connect $net
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
  }
  $input connect $net
}

dict for {macro entry} $leads {
  lassign $entry inst taps choice flop_mean
  set wrapper [string range $macro 0 [string last / $macro]]
  set box [[$inst findITerm A_CLK] getBBox]
  set buffer_name "[string map {/ _ . _} $wrapper]clock_lead"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $buffer_name]
  set lead_net [odb::dbNet_create $block "${buffer_name}_net"]
  $lead_net setSigType CLOCK
  [$buffer findITerm X] connect $lead_net
  foreach pin {A_CLK A_BIST_CLK} {
    [$inst findITerm $pin] connect $lead_net
  }
  $buffer setLocation [expr {[$box xMin] - [[$buffer getMaster] getWidth]}] [$box yMin]
  $buffer setPlacementStatus PLACED
  set count [expr {max(0, int(round(([lindex $taps $choice 1] - $lead_buffer - $lead_aim) / $lead_step)))}]
  lead_chain $buffer [lindex $taps $choice 0] $count
  dict set leads $macro [list $buffer $taps $choice $flop_mean $count]
}

for {set pass 0} {$pass < 8} {incr pass} {
  estimate_parasitics -placement
  set moved 0
  dict for {macro entry} $leads {
    lassign $entry buffer taps choice flop_mean count
    set lead [expr {$flop_mean - [arrival $macro/A_CLK]}]
    if {$lead > $lead_high} {
      incr count [expr {max(1, int(round(($lead - $lead_aim) / $lead_step)))}]
    } elseif {$lead < $lead_low && $count > 0} {
      set count [expr {max(0, $count - max(1, int(round(($lead_aim - $lead) / $lead_step))))}]
    } elseif {$lead < $lead_low && $choice + 1 < [llength $taps]} {
      incr choice
    } else {
      continue
    }
    lead_chain $buffer [lindex $taps $choice 0] $count
    dict set leads $macro [list $buffer $taps $choice $flop_mean $count]
    incr moved
  }
  if {$moved == 0} {
    break
  }
}

# Taps above the fanout limit
# Two SRAMs side by side can take the same tap, which then drives 9 loads (run flow7). The buffer of one then
# hangs on the other's chain, the one whose delay count is nearest, so the tap keeps a single lead load.
set shared 0
set sharers {}
dict for {macro entry} $leads {
  lassign $entry buffer taps choice flop_mean count
  set tap [lindex $taps $choice 0]
  if {[load_count $tap] <= 8} {
    continue
  }
  set partner {}
  set distance 99
  dict for {other other_entry} $leads {
    lassign $other_entry other_buffer other_taps other_choice other_mean other_count
    set other_tap [[$other_buffer findITerm A] getNet]
    if {$other ne $macro && [lindex $other_taps $other_choice 0] eq $tap && $other_count > 0 && $other_tap ne $tap \
        && abs($other_count - $count) < $distance} {
      set partner $other
      set distance [expr {abs($other_count - $count)}]
    }
  }
  if {$partner eq {}} {
    continue
  }
  lassign [dict get $leads $partner] partner_buffer
  lead_chain $buffer [[$partner_buffer findITerm A] getNet] 0
  dict set leads $macro [list $buffer $taps $choice $flop_mean [lindex [dict get $leads $partner] 4]]
  puts "CTS lead of $macro shares the chain of $partner"
  dict lappend sharers $partner $macro
  incr shared
}
puts "CTS lead chains shared $shared"

# A shared chain drives two buffers, which shortens both leads. Its delay count is set again from the pair's
# shortest and longest lead, and a step is taken only if it keeps the other end inside the window.
if {$shared > 0} {
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set moved 0
    dict for {owner macros} $sharers {
      lassign [dict get $leads $owner] buffer taps choice flop_mean count
      set group_leads {}
      foreach macro [concat $owner $macros] {
        set mean [lindex [dict get $leads $macro] 3]
        lappend group_leads [expr {$mean - [arrival $macro/A_CLK]}]
      }
      set shortest [tcl::mathfunc::min {*}$group_leads]
      set longest [tcl::mathfunc::max {*}$group_leads]
      if {$shortest < $lead_low && $count > 0 && $longest + $lead_step <= $lead_high} {
        incr count -1
      } elseif {$longest > $lead_high && $shortest - $lead_step >= $lead_low} {
        incr count
      } else {
        continue
      }
      lead_chain $buffer [lindex $taps $choice 0] $count
      foreach macro $macros {
        set sharer [lindex [dict get $leads $macro] 0]
        if {[[$sharer findITerm A] getNet] ne "NULL"} {
          [$sharer findITerm A] disconnect
        }
        [$sharer findITerm A] connect [[$buffer findITerm A] getNet]
        dict set leads $macro [lreplace [dict get $leads $macro] 4 4 $count]
      }
      dict set leads $owner [list $buffer $taps $choice $flop_mean $count]
      incr moved
    }
    if {$moved == 0} {
      break
    }
  }
  estimate_parasitics -placement
  dict for {owner macros} $sharers {
    foreach macro [concat $owner $macros] {
      set mean [lindex [dict get $leads $macro] 3]
      puts [format "CTS shared lead %-44s %6.3f ns before repair" $macro [expr {$mean - [arrival $macro/A_CLK]}]]
    }
  }
}
detailed_placement
write_db $::env(FLOW_OUT)/cts_tree.odb

# Timing from the built tree
# The SDC is read again so that its port budgets see the propagated clocks.
set ::clock_tree_built 1
read_constraints flow
estimate_parasitics -placement
report_clock_skew > $::env(FLOW_OUT)/reports/cts_skew.txt

# Repair at both corners
# Wires over 400 um get buffers whatever their estimate: in run flow7, buf_1 cells that drove 800 um of wire read
# up to 434 fF extracted, against a limit of 300 fF.
repair_design -max_wire_length 400
repair_timing -setup -repair_tns 100 -setup_margin 0.05

# Delay chains that the setup repair strings
# Release run 10's first build strung chains of about 10 and 30 rebuffer cells into the insertion timeline's subtract.
# Their pile in the centre band overflowed the global route (GRT-0232) during the route stage's repair. They go
# as in the ECO rounds, and the setup repair runs once more.
source $::env(FLOW_DIR)/eco_common.tcl
set chains [delay_chains]
puts "CTS delay chains after setup repair [llength $chains]"
if {$chains ne {}} {
  remove_chain_buffers $chains
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -setup_margin 0.05
  set chains [delay_chains]
  puts "CTS delay chains after the second setup repair [llength $chains]"
  remove_chain_buffers $chains
  estimate_parasitics -placement
}
repair_timing -hold -hold_margin 0.03
detailed_placement

# A second hold pass on a fresh estimate
# The first pass can stop early with RSZ-0064: in a trial it left the scan_in ports 3.28 ns short of hold into the
# first flops of their chains, which the tree clocks 5.1 ns after the pad, and a second call mended every endpoint
# with 507 more buffers. A pass that finds nothing adds nothing.
estimate_parasitics -placement
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose
source $::env(FLOW_DIR)/supplies.tcl
estimate_parasitics -placement

# Figures for the run record
dict for {macro entry} $leads {
  lassign $entry buffer taps choice flop_mean count
  set flop_mean 0.0
  set flops 0
  set wrapper [string range $macro 0 [string last / $macro]]
  foreach pin [all_registers -clock_pins] {
    if {[string first $wrapper [get_full_name $pin]] == 0 && [string match */CLK [get_full_name $pin]]} {
      set flop_mean [expr {$flop_mean + [arrival $pin]}]
      incr flops
    }
  }
  set flop_mean [expr {$flop_mean / $flops}]
  puts [format "CTS lead %-44s %6.3f ns (flops at %6.3f ns, tap %d, %d delay cells)" $macro \
    [expr {$flop_mean - [arrival $macro/A_CLK]}] $flop_mean $choice $count]
}
set over_limit {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [load_count $net] > 8} {
    lappend over_limit "[$net getName] [load_count $net]"
  }
}
puts "CTS clock nets over 8 loads [llength $over_limit] [lrange $over_limit 0 5]"
set hold_buffers 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  foreach term [[[$inst findITerm X] getNet] getITerms] {
    if {[[$term getInst] isBlock]} {
      incr hold_buffers
      break
    }
  }
}
puts "CTS hold buffers at macro pins $hold_buffers"
set latest 0.0
foreach pin [all_registers -clock ts_clk -clock_pins] {
  set latest [expr {max($latest, [arrival $pin])}]
}
puts [format "CTS ts_clk insertion %.3f ns" $latest]
foreach corner $corners {
  puts [format "CTS %s setup %.3f ns, hold %.3f ns" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]]
}

check_constraints $::env(FLOW_OUT)/reports/check_setup_cts.txt
write_db $::env(FLOW_OUT)/cts.odb
