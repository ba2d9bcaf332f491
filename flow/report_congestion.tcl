# Global-route estimate of the placed chip: usage and overflow by layer, nothing saved
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FLOW_OUT)/place.odb
source $::env(FLOW_DIR)/routing.tcl

global_route -verbose -allow_congestion -congestion_report_file $::env(FLOW_OUT)/reports/congestion.rpt
