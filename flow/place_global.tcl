# Global placement, timing-driven in the functional mode
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/constraints.tcl
read_db $::env(FLOW_OUT)/pdn.odb
set_dont_use $dont_use
read_constraints flow
source $::env(FLOW_DIR)/parasitics.tcl

# Signals stay on Metal2 to Metal5 here as well. The global-route adjustments of routing.tcl wait for routing,
# because the placer would read them as congestion and spread the cells.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# The cells need about a quarter of the free core, so a target density of 0.6 keeps them near their macros and pads.
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

write_db $::env(FLOW_OUT)/place_global.odb
