# Power and static IR drop of one load state at one corner from its simulated activity
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist}
set state $::env(POWER_STATE)
set out $::env(POWER_OUT)
set design $::env(POWER_DESIGN)
set corner $::env(POWER_CORNER)

# Views of the corner
switch $corner {
  slow {
    set cells slow_1p08V_125C
    set pads slow_1p08V_3p0V_125C
    set supply 1.08
  }
  typ {
    set cells typ_1p20V_25C
    set pads typ_1p2V_3p3V_25C
    set supply 1.2
  }
  default {
    error "no views for corner $corner"
  }
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$cells.lib
}

# Placed or routed database, or the synthesized netlist without wires
set routed 0
if {[file extension $design] eq ".odb"} {
  read_db $design
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
} else {
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  read_verilog $design
  link_design elbert_tss
}

# Databases from clock tree synthesis on have their trees, so the clocks are propagated.
set clock_tree_built [expr {[file extension $design] eq ".odb" && $::env(POWER_STAGE) ni {place ""}}]
read_sdc $::env(FLOW_ROOT)/constraints/func.sdc

# Parasitics: the flow's SPEF of the corner for the routed database, else extracted here, else from placement
if {$routed && [file exists $::env(POWER_SPEF)]} {
  read_spef $::env(POWER_SPEF)
} elseif {$routed} {
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  # as the flow's extraction, which writes the slow SPEF with 12% more capacitance
  if {$corner eq "slow"} {
    adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  }
} elseif {[file extension $design] eq ".odb"} {
  source $::env(FLOW_ROOT)/flow/parasitics.tcl
  estimate_parasitics -placement
}

# Pins that no run reaches keep OpenSTA's default, stated here so that the report can name it
set_power_activity -input -activity 0.1 -duty 0.5

# Every pin of every cell, macro and pad, and the ports
set pin_of [dict create]
foreach pin [get_pins -of_objects [get_cells *]] {
  dict set pin_of [get_full_name $pin] $pin
}
foreach port [get_ports *] {
  dict set pin_of [get_full_name $port] [sta::get_port_pin $port]
}

# Activity over the state's window
# Gate-level rows name pins, RTL rows name nets, which pass their activity to every pin on them. Rows that
# name nothing in the netlist (nets inside a cell model, RTL nets that synthesis removed) are counted.
set net_of [dict create]
foreach net [get_nets *] {
  dict set net_of [get_full_name $net] $net
}
set table [open $::env(POWER_ACTIVITY)]
set annotated [dict create]
set simulated [dict create]
set skipped 0
while {[gets $table line] >= 0} {
  lassign [split $line " "] kind name density duty
  if {$kind eq "top"} {
    dict set simulated $name [list $density $duty]
  }
  set pins {}
  if {$kind in {top pin} && [dict exists $pin_of $name]} {
    set pins [list [dict get $pin_of $name]]
  } elseif {$kind eq "net" && [dict exists $net_of $name]} {
    set pins [get_pins -quiet -of_objects [dict get $net_of $name]]
    if {[dict exists $pin_of $name]} {
      lappend pins [dict get $pin_of $name]
    }
  } elseif {$kind eq "top"} {
    continue
  }
  if {$pins eq ""} {
    incr skipped
    continue
  }
  foreach pin $pins {
    sta::set_power_pin_activity $pin $density $duty
    dict set annotated [get_full_name $pin] 1
  }
}
close $table

# Clocks at their simulated rate
# OpenSTA gives every pin of an ungated clock network its clock's rate and leaves the simulated activity there
# unread. That is right for core_clk and ts_clk, which run throughout, but spi_sclk runs only inside frames.
# A clock whose port toggled at another rate in the window is declared again at that rate.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [get_property $clock sources]]
  if {![dict exists $simulated $port]} {
    puts "CLOCK $state $name has no simulated activity at port $port"
    exit 1
  }
  lassign [dict get $simulated $port] density duty
  set declared [expr {2.0e9 / [get_property $clock period]}]
  if {abs($density - $declared) <= 0.01 * $declared} {
    puts [format "CLOCK %s %s at its declared rate, %.4g transitions/s" $state $name $density]
  } else {
    # A clock that never toggled keeps a period of 1000 s, since case analysis on a clock port stops
    # report_power with a crash.
    set rate [expr {max($density, 0.002)}]
    create_clock -name $name -period [expr {2.0e9 / $rate}] [get_ports $port]
    if {$clock_tree_built} {
      set_propagated_clock [get_clocks $name]
    }
    puts [format "CLOCK %s %s at its simulated rate, %.4g transitions/s (declared %.4g/s)" $state $name \
      $density $declared]
  }
}

# Annotated share
set covered 0
set missing [open $out/$state.unannotated.txt w]
dict for {name pin} $pin_of {
  if {[dict exists $annotated $name]} {
    incr covered
  } else {
    puts $missing $name
  }
}
close $missing
puts [format "ANNOTATION %s %d of %d pins (%.1f%%), %d rows without a pin" $state $covered [dict size $pin_of] \
  [expr {100.0 * $covered / [dict size $pin_of]}] $skipped]

# Totals and every instance
report_power -digits 6 > $out/$state.power.txt
# The totals land under their make target's name only once the IR analysis below has ended, so that a run
# stopped part way leaves no target that make would take as built.
report_power -digits 6 -format json > $out/$state.power.json.partial
set scene [sta::cmd_scene]
set instances [open $out/$state.instances.tsv w]
puts $instances "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $instances [join [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $total] "\t"]
}
close $instances

# Static IR drop on the core rail and its ground, fed at the supply pads
# The flow's wire estimates store their set_layer_rc values in the database, Metal1 at ten times the kit's
# sheet resistance and the vias at a tenth, and the grid analysis would read those. The layers take the
# technology LEF's values again first.
if {[file extension $design] eq ".odb"} {
  set tech [ord::get_db_tech]
  set lef [open $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
  set layer NULL
  while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer [$tech findLayer $name]
    } elseif {$layer ne "NULL" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> value]} {
      $layer setResistance $value
      set layer NULL
    } elseif {[regexp {^END\s} $line]} {
      set layer NULL
    }
  }
  close $lef
  set_pdnsim_net_voltage -net VDD -voltage $supply
  set_pdnsim_net_voltage -net VSS -voltage 0.0
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $out/$state.$net.voltage.csv
  }
}
file rename -force $out/$state.power.json.partial $out/$state.power.json
puts [format "ANALYSIS %s %s %s" $state [expr {$routed ? "routed" : "estimate"}] $corner]
