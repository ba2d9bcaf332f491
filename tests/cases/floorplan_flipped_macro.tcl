# Bad floorplan for scripts/check_floorplan.py: one lower lookahead macro turned to face away from its channel
read_db $::env(FLOW_OUT)/place.odb

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist" && [$inst getOrient] eq "MX"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "flipped [$inst getName]"
    break
  }
}

write_db $::env(FLOW_OUT)/cases/floorplan_flipped_macro.odb
