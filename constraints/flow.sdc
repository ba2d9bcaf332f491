# Placement and repair: functional clocks with the mode pins left free
# The sign-off modes hold test_mode, scan_en and mbist_en by case analysis, which would hide their nets
# and the scan paths from repair. Here they stay free, so the flow buffers and times them as well.
set core_period 9.259
set ts_period 37.037
set spi_period 40.0

source [file join [file dirname [info script]] elbert_tss.sdc]
source [file join [file dirname [info script]] scan_status.sdc]

# Test pins
# scan_en and test_mode are static in every sign-off mode, which holds them by case analysis. Here they count
# from the core clock edge with nothing outside, so that repair buffers their nets to every flop and gate.
set_input_delay {*}$core_outside 0.0 [get_ports {scan_en test_mode}]

# The scan_out muxes switch with scan_en only between shift and capture, never within a core period.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]
