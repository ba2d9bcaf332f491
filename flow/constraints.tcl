# Mode constraints, read so that a name which matches nothing stops the flow
proc read_constraints {mode} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename $query flow_$query
    proc $query {args} [string map [list QUERY $query] {
      set found [flow_QUERY {*}$args]
      if {$found eq "" && "-quiet" ni $args} {
        error "SDC: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  read_sdc $::env(FLOW_ROOT)/constraints/$mode.sdc
  foreach query $queries {
    rename $query {}
    rename flow_$query $query
  }
}

# Endpoints without a check, clocks missing or mixed, loops: any of them stops the flow
proc check_constraints {report} {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $report
  set text [string trim [read [set file [open $report]]]]
  close $file
  if {$text ne ""} {
    puts $text
    error "check_setup found problems, see $report"
  }
}
