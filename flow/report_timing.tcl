# Placed timing of one mode at slow_1p08V_125C
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/constraints.tcl
read_db $::env(FLOW_OUT)/place.odb
set mode $::env(FLOW_MODE)
read_constraints $mode
source $::env(FLOW_DIR)/parasitics.tcl
estimate_parasitics -placement

set report $::env(FLOW_OUT)/reports/timing_$mode.txt
check_constraints $::env(FLOW_OUT)/reports/check_setup_$mode.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set tns [sta::total_negative_slack_cmd max]
set summary [format "TIMING %s slow_1p08V_125C setup %.3f ns, hold %.3f ns, setup TNS %.3f ns" $mode \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] [sta::time_sta_ui $tns]]
puts $summary
set file [open $report a]
puts $file $summary
close $file
