# SRAM clock lead: how far each macro's clock pin runs ahead of its wrapper's flops, at one corner
# openroad -exit scripts/sram_lead.tcl, with CHECK_ODB set (CHECK_SPEF optional, CHECK_CORNER slow or fast,
# slow by default)
# The lead is the mean clock arrival at the wrapper's flops less the arrival at the macro's A_CLK, both for the
# rising edge. The design review's finding R7 places it at 0.6 to 1.0 ns, so that the macro's input hold is met
# without delay cells on every pin at the slow corner, where hold binds; the tree stage builds it so on its
# placement estimate. Only the slow corner is judged: at the fast corner every delay, and so the lead, is about
# 2.3 times shorter, and the leads are printed without a result line.

set check_name sram_lead
set lead_low 0.6
set lead_high 1.0
set root [file dirname [file dirname [file normalize [info script]]]]

proc result {passed figure} {
  global check_name lead_low lead_high
  puts "CHECK $check_name [expr {$passed ? "PASS" : "FAIL"}] $figure $lead_low..$lead_high"
  exit [expr {$passed ? 0 : 1}]
}

proc need {path what} {
  if {![file isfile $path]} {
    error "$what $path is missing"
  }
  return $path
}

proc rise_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value]} {
    error "no clock arrival at [get_full_name $pin]: '$value'"
  }
  return $value
}

set status [catch {
  if {![info exists ::env(CHECK_ODB)]} {
    error "CHECK_ODB names no database"
  }
  set corner slow
  if {[info exists ::env(CHECK_CORNER)] && $::env(CHECK_CORNER) ne ""} {
    set corner $::env(CHECK_CORNER)
  }
  switch $corner {
    slow {
      set cell_lib slow_1p08V_125C
      set io_lib slow_1p08V_3p0V_125C
      set sram_lib slow_1p08V_125C
    }
    fast {
      set cell_lib fast_1p32V_m40C
      set io_lib fast_1p32V_3p6V_m40C
      set sram_lib fast_1p32V_m55C
    }
    default {
      error "CHECK_CORNER is '$corner', not slow or fast"
    }
  }
  read_db [need $::env(CHECK_ODB) "database"]
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_liberty [need $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_lib.lib "Liberty"]
  read_liberty [need $kit/sg13g2_io/lib/sg13g2_io_$io_lib.lib "Liberty"]
  foreach macro {1024x64 512x64 512x32} {
    read_liberty [need $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_$sram_lib.lib "Liberty"]
  }

  set ::clock_tree_built 1
  read_sdc [need $root/constraints/func.sdc "constraints"]
  set_propagated_clock [all_clocks]
  if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef [need $::env(CHECK_SPEF) "parasitics"]
  } else {
    source [need $root/flow/parasitics.tcl "wire settings"]
    estimate_parasitics -placement
  }

  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      lappend macros [$inst getName]
    }
  }
  if {[llength $macros] != 12} {
    error "[llength $macros] SRAM macros in the database, not 12"
  }
  set flop_pins [all_registers -clock core_clk -clock_pins]

  set worst_low 1e9
  set worst_high -1e9
  set outside 0
  foreach macro [lsort $macros] {
    set wrapper [string range $macro 0 [string last / $macro]]
    set macro_arrival [rise_arrival [get_pins $macro/A_CLK]]
    set count 0
    set sum 0.0
    set first 1e9
    set last -1e9
    foreach pin $flop_pins {
      set name [get_full_name $pin]
      if {[string first $wrapper $name] != 0 || ![string match */CLK $name]} {
        continue
      }
      set arrival [rise_arrival $pin]
      incr count
      set sum [expr {$sum + $arrival}]
      set first [expr {min($first, $arrival)}]
      set last [expr {max($last, $arrival)}]
    }
    if {$count == 0} {
      error "no core_clk flops in $wrapper"
    }
    set lead [expr {$sum / $count - $macro_arrival}]
    set inside [expr {$lead >= $lead_low && $lead <= $lead_high}]
    if {!$inside} {
      incr outside
    }
    set worst_low [expr {min($worst_low, $lead)}]
    set worst_high [expr {max($worst_high, $lead)}]
    puts [format "SRAM_LEAD %-40s A_CLK %.3f ns, %d flops %.3f to %.3f ns (mean %.3f), lead %.3f ns%s" \
      $macro $macro_arrival $count $first $last [expr {$sum / $count}] $lead [expr {$corner ne "slow" ? "" : $inside ? " inside" : " OUTSIDE"}]]
  }
  if {$corner eq "slow"} {
    puts [format "SRAM_LEAD slow corner: leads %.3f to %.3f ns, %d of %d macros outside %.1f to %.1f ns" \
      $worst_low $worst_high $outside [llength $macros] $lead_low $lead_high]
  } else {
    puts [format "SRAM_LEAD %s corner: leads %.3f to %.3f ns over %d macros, not judged (the window is the slow\
      corner's)" $corner $worst_low $worst_high [llength $macros]]
  }
} message]

if {$status != 0} {
  puts "$check_name: $message"
  result 0 none
}
if {$corner ne "slow"} {
  exit 0
}
result [expr {$outside == 0}] [format "%.3f..%.3f" $worst_low $worst_high]
