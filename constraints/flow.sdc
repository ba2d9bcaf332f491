# Placement and repair: functional clocks with the mode pins left free
# The sign-off modes hold test_mode, scan_en and mbist_en by case analysis, which would hide their nets
# and the scan paths from repair. Here they stay free, so the flow buffers and times them as well.
set core_period 9.259
set ts_period 37.037
set spi_period 40.0

source [file join [file dirname [info script]] elbert_tss.sdc]
source [file join [file dirname [info script]] scan_status.sdc]

# Test pins
# The tester sets scan_en and test_mode against core_clk like the scan inputs, half a period ahead of the edge.
set_input_delay -clock core_clk -max [expr {$core_period / 2}] [get_ports {scan_en test_mode}]
set_input_delay -clock core_clk -min 0.0 [get_ports {scan_en test_mode}]
