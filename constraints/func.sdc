# Functional mode
set core_period 9.259
set ts_period 37.037
set spi_period 40.0

# Mode pins
# Test and BIST are off: scan_en and test_mode are static, mbist_en is low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_en]

source [file join [file dirname [info script]] elbert_tss.sdc]

source [file join [file dirname [info script]] scan_status.sdc]
