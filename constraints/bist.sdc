# Memory BIST at speed
set core_period 9.259
set ts_period 37.037
set spi_period 40.0

# Mode pins
# BIST runs with mbist_en held high, scan and test mode off.
set_case_analysis 1 [get_ports mbist_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] elbert_tss.sdc]

source [file join [file dirname [info script]] scan_status.sdc]
