# ts_clk insertion delay from the pad to every ts_clk register at slow_1p08V_125C, on a database with a clock tree
# openroad -exit scripts/ts_insertion.tcl, with CHECK_ODB set (CHECK_SPEF optional, CHECK_OUT for the reports)

set check_name ts_insertion
set limit_ns 3.5
# A net of the ts_clk network with more loads than this has not been split by clock tree synthesis.
set max_tree_fanout 64
set root [file dirname [file dirname [file normalize [info script]]]]

proc result {passed figure} {
  global check_name limit_ns
  puts "CHECK $check_name [expr {$passed ? "PASS" : "FAIL"}] $figure $limit_ns"
  exit [expr {$passed ? 0 : 1}]
}

proc need {path what} {
  if {![file isfile $path]} {
    error "$what $path is missing"
  }
  return $path
}

proc pass_through {master} {
  # Buffers, inverters and pads: one signal input and one signal output
  set inputs 0
  set outputs 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$term getIoType] {
      INPUT {incr inputs}
      INOUT {incr inputs}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

proc output_net {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "SIGNAL" && [[$term getMTerm] getIoType] eq "OUTPUT"} {
      return [$term getNet]
    }
  }
  return NULL
}

set status [catch {
  # Database and the slow corner's views
  if {![info exists ::env(CHECK_ODB)]} {
    error "CHECK_ODB names no database"
  }
  read_db [need $::env(CHECK_ODB) "database"]
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib "Liberty"]
  read_liberty [need $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib "Liberty"]
  foreach macro {1024x64 512x64 512x32} {
    read_liberty [need $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib "Liberty"]
  }

  # Clocks propagated through the tree
  set ::clock_tree_built 1
  read_sdc [need $root/constraints/func.sdc "constraints"]
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [need $::env(CHECK_SPEF) "parasitics"]
  } else {
    source [need $root/flow/parasitics.tcl "wire settings"]
    estimate_parasitics -placement
  }

  # Clock network from the ts_clk port: its buffers and its widest net
  set block [ord::get_db_block]
  set port [$block findBTerm ts_clk]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "the database has no ts_clk port"
  }
  set queue [list [$port getNet]]
  set seen [dict create]
  set buffers 0
  set widest 0
  set widest_net ""
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set loads 0
    foreach term [$net getITerms] {
      if {[[$term getMTerm] getIoType] eq "OUTPUT"} {
        continue
      }
      incr loads
      set inst [$term getInst]
      set master [$inst getMaster]
      set master_name [$master getName]
      set next NULL
      if {[string match sg13g2_*lgcp_* $master_name] && [[$term getMTerm] getName] eq "CLK"} {
        set next [output_net $inst]
      } elseif {[pass_through $master]} {
        if {![string match sg13g2_IOPad* $master_name]} {
          incr buffers
        }
        set next [output_net $inst]
      }
      if {$next ne "NULL"} {
        lappend queue $next
      }
    }
    if {$loads > $widest} {
      set widest $loads
      set widest_net [$net getName]
    }
  }
  puts "TS_INSERTION clock network: [dict size $seen] nets, $buffers buffers and inverters,\
    widest net $widest_net with $widest loads"

  # Arrival of the rising pad edge at every ts_clk register
  # The TS ports are timed from the rising edge, and it is also the edge on which a GATE_N lockup latch closes.
  set pins [all_registers -clock ts_clk -clock_pins]
  if {[llength $pins] == 0} {
    error "no register is clocked by ts_clk"
  }
  set latest -1.0
  set latest_pin ""
  set earliest 1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [get_full_name $pin]: '$arrival'"
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    set earliest [expr {min($earliest, $arrival)}]
  }
  set latest [format %.3f $latest]
  puts "TS_INSERTION [llength $pins] ts_clk registers, insertion from [format %.3f $earliest] to $latest ns,\
    latest at $latest_pin"

  if {[info exists ::env(CHECK_OUT)]} {
    file mkdir $::env(CHECK_OUT)
    report_clock_latency -clock ts_clk > $::env(CHECK_OUT)/clock_latency.txt
  }
  set built [expr {$buffers > 0 && $widest <= $max_tree_fanout}]
  if {!$built} {
    puts "TS_INSERTION no clock tree: $buffers buffers, and a net with $widest loads (at most $max_tree_fanout\
      after tree synthesis)"
  }
} message]

if {$status != 0} {
  puts "$check_name: $message"
  result 0 none
}
result [expr {$built && $latest <= $limit_ns}] $latest
