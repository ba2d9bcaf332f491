# Parasitics of a routed database, one SPEF for each corner
# The router's patches go with extraction, so this session never writes the database.
read_db $::env(FLOW_OUT)/$::env(FLOW_EXTRACT_FROM).odb
set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
define_process_corner -ext_model_index 0 $rules
extract_parasitics -ext_model_file $rules
set spef $::env(FLOW_OUT)/$::env(FLOW_EXTRACT_FROM)
file delete ${spef}_typ.spef ${spef}_slow.spef ${spef}_fast.spef
write_spef ${spef}_typ.spef

# The rules are nominal only. The slow corner takes 12% more capacitance and the fast corner 12% less, as
# sign-off reads its maximum and minimum RC.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef ${spef}_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef ${spef}_fast.spef

foreach corner {typ slow fast} {
  if {![file exists ${spef}_$corner.spef]} {
    error "no parasitics written for $corner"
  }
}
