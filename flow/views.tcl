# Hand-off views that need no corner: abstract, netlist, parasitics and the constraints of each mode
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FLOW_OUT)/final.odb
set views $::env(VIEWS_OUT)

write_abstract_lef -bloat_occupied_layers $views/elbert_tss.lef
write_verilog $views/elbert_tss.v
foreach corner {slow typ fast} {
  file copy -force $::env(FLOW_OUT)/final_$corner.spef $views/elbert_tss_$corner.spef
}
