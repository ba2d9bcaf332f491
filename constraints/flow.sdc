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
# They have no hold check here: being static in every mode, they never change near a clock edge, and a hold check
# from the pad against flops that the tree clocks 5 ns later would fill their nets with delay cells.
set_false_path -hold -from [get_ports {scan_en test_mode}]

# The scan_out muxes switch with scan_en only between shift and capture, never within a core period.
set_false_path -from [get_ports scan_en] -to [get_ports scan_out*]

# The scan chains' last flops reach scan_out through the scan_out muxes only in shift, which sign-off times at
# 25 MHz (40 ns, 20 ns outside). The functional clock here would time them at 108 MHz, so they get four core
# periods, as many as one shift period holds. The muxes exist from the scan stitch on.
set chain_ends [get_pins -quiet u_scan_out_mux_*/A1]
if {[llength $chain_ends] > 0} {
  set_multicycle_path 4 -setup -through $chain_ends
  set_multicycle_path 3 -hold -through $chain_ends
}
