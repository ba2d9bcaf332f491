# Picture of the placed chip for the documents
source $::env(FLOW_DIR)/kit.tcl
read_db $::env(FLOW_OUT)/place.odb

# Pads and macros as outlines, standard cells as a placement density map in 30 um bins
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_heatmap Placement GridX 30
gui::set_heatmap Placement GridY 30
gui::set_heatmap Placement rebuild
gui::set_display_controls "Heat Maps/Placement Density" visible true

save_image -area [ord::get_die_area] -width 700 $::env(FLOW_OUT)/layout.png
exit
