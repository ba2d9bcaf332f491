# SRAM clock lead on the routed extraction, for the closing ECO
# The tree stage trims each SRAM's lead (its wrapper flops' mean clock arrival less the arrival at its A_CLK) into
# 0.6 to 1.0 ns at the slow corner (design review R7), on a placement estimate. Legalization, hold repair, routing
# and the ECO rounds move it afterwards: release run 7b ended with u_la_ins_1 at 0.447 ns and u_la_net_2 at
# 0.517 ns (run lead-release7b). Here each lead is measured again on the routed extraction, and a lead outside the
# window loses or gains delay cells next to its lead buffer, one dlygate4sd1_1 being about 0.28 ns at the slow
# corner. The chain stays tap, delay cells, buffer, clock pins, as the tree stage built it.

set lead_low 0.6
set lead_high 1.0
set lead_aim 0.8
set lead_step 0.28

# Latest rising arrival over the loaded corners, which is the slow corner's for every clock pin
proc lead_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $value]} {
    error "ECO lead: no clock arrival at $pin: '$value'"
  }
  return $value
}

# Lead of every SRAM, by macro name
proc sram_leads {} {
  set leads {}
  set flop_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {[string match */CLK $name]} {
      lappend flop_pins $name
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      continue
    }
    set macro [$inst getName]
    set wrapper [string range $macro 0 [string last / $macro]]
    set sum 0.0
    set count 0
    foreach name $flop_pins {
      if {[string first $wrapper $name] == 0} {
        set sum [expr {$sum + [lead_arrival $name]}]
        incr count
      }
    }
    if {$count == 0} {
      error "ECO lead: no core_clk flops in $wrapper"
    }
    dict set leads $macro [expr {$sum / $count - [lead_arrival $macro/A_CLK]}]
  }
  if {[dict size $leads] != 12} {
    error "ECO lead: [dict size $leads] SRAM macros, not 12"
  }
  return $leads
}

# Macros whose lead is outside the window
proc lead_misses {leads label} {
  set misses {}
  dict for {macro lead} $leads {
    set inside [expr {$lead >= $::lead_low && $lead <= $::lead_high}]
    puts [format "ECO %s lead %-44s %6.3f ns%s" $label $macro $lead [expr {$inside ? "" : " OUTSIDE"}]]
    if {!$inside} {
      dict set misses $macro $lead
    }
  }
  return $misses
}

# The lead buffer that drives a macro's clock pins
proc lead_buffer {macro} {
  set block [ord::get_db_block]
  set net [[[$block findInst $macro] findITerm A_CLK] getNet]
  set driver [driver_term $net]
  if {$driver eq "NULL" || ![string match *clock_lead [[$driver getInst] getName]]} {
    error "ECO lead: the clock pin of $macro is not driven by its lead buffer"
  }
  return [$driver getInst]
}

# Take delay cells out of a chain (count < 0) or add them next to the buffer (count > 0). Returns the nets whose
# wires must go: the net that now reaches the buffer from further up.
proc lead_change {macro count} {
  global round
  set block [ord::get_db_block]
  set buffer [lead_buffer $macro]
  set name [$buffer getName]
  set input [$buffer findITerm A]
  set touched {}
  for {set index 0} {$index < -$count} {incr index} {
    set net [$input getNet]
    set driver [driver_term $net]
    if {$driver eq "NULL" || ![string match ${name}_delay_* [[$driver getInst] getName]]} {
      puts "ECO close lead: $macro has no delay cell left before its buffer"
      break
    }
    set delay [$driver getInst]
    set delay_name [$delay getName]
    set upstream [[$delay findITerm A] getNet]
    if {[llength [$net getITerms]] != 2} {
      error "ECO lead: [$net getName] between [$delay getName] and $name has other loads"
    }
    $input disconnect
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $net
    $input connect $upstream
    lappend touched $upstream
    puts "ECO close lead: $macro loses $delay_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    set upstream [$input getNet]
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd1_1] \
      ${name}_delay_close${round}_$index]
    set net [odb::dbNet_create $block ${name}_delay_close${round}_${index}_net]
    $net setSigType CLOCK
    $input disconnect
    [$delay findITerm A] connect $upstream
    [$delay findITerm X] connect $net
    $input connect $net
    $delay setLocation {*}[$buffer getLocation]
    $delay setPlacementStatus PLACED
    lappend touched $upstream $net
    puts "ECO close lead: $macro gains [$delay getName]"
  }
  return $touched
}

# Delay cells to take out (negative) or add for each miss, to bring the lead to the window's middle
proc lead_trim {misses} {
  set touched {}
  dict for {macro lead} $misses {
    set steps [expr {max(1, int(round(abs($::lead_aim - $lead) / $::lead_step)))}]
    lappend touched {*}[lead_change $macro [expr {$lead < $::lead_low ? -$steps : $steps}]]
  }
  return $touched
}
