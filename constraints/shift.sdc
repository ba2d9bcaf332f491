# Scan shift, every clock at 25 MHz
set core_period 40.0
set ts_period 40.0
set spi_period 40.0

# Mode pins
# Shift holds test_mode and scan_en high, which opens every clock gate and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] elbert_tss.sdc]

# Scan outputs
# The tester strobes the chains against core_clk, half the shift period after the edge.
set_output_delay {*}$core_outside -max [expr {$core_period / 2}] [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
