# Scan outputs outside shift
# scan_out carries BIST done and fail, which the tester strobes against core_clk, one nanosecond outside.
set_output_delay {*}$core_outside -max 1.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]
# BIST done and fail keep each level for two core cycles or more, so their pad paths take two core periods: from
# the tree's 5 ns the 16 mA pad alone takes 3.9 ns into 5 pF at the slow corner. Done rises at the end of the exit
# wait and falls in IDLE, a HOLD cycle later at the earliest; fail rises only while results are collected and falls
# only in IDLE, after the eight exit cycles. The bench asserts the two-cycle levels at every core edge outside
# shift; it has no failing macro, so there fail never rises.
set_multicycle_path 2 -setup -to [get_ports {scan_out[0] scan_out[1]}]
set_multicycle_path 1 -hold -to [get_ports {scan_out[0] scan_out[1]}]
