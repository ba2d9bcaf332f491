# Metal fill and the final database, DEF and netlist
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FLOW_OUT)/close.odb

# Metal1 to TopMetal2 fill by the kit's filler rules, 70 um clear of the die edge for the seal ring
# Metal2, Metal3 and Metal4 take shapes down to 2 x 2 um, 0.7 um apart and 0.6 um from other metal (the kit asks
# 0.42 for both), since 5 x 2 um shapes 1.2 um apart left Metal2 and Metal3 below their density rules in run flow6
# and one 800 um window of Metal4 at 24.9% in trial run flow11.
set die [ord::get_die_area]
set margin 70.0
density_fill -rules $::env(FLOW_DIR)/fill.json -area [list [expr {[lindex $die 0] + $margin}] \
  [expr {[lindex $die 1] + $margin}] [expr {[lindex $die 2] - $margin}] [expr {[lindex $die 3] - $margin}]]

write_db $::env(FLOW_OUT)/final.odb
write_def $::env(FLOW_OUT)/final.def
write_verilog $::env(FLOW_OUT)/final.v
