# Scan outputs outside shift
# scan_out carries BIST done and fail, which the tester strobes against core_clk. One nanosecond outside
# leaves the rest of the core period for the 4 mA pad into its load.
set_output_delay {*}$core_outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
