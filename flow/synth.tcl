# Synthesis of elbert_tss with module boundaries kept
yosys -import

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set out $::env(FLOW_OUT)
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Kit views
read_liberty -lib $cell_lib
read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {1024x64 512x64 512x32} {
  read_liberty -lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_slow_1p08V_125C.lib
}

# RTL
read_slang --top elbert_tss --keep-hierarchy --ignore-assertions {*}$::env(SYNTH_FILES)
hierarchy -check -top elbert_tss

# Coarse synthesis per module
setattr -mod -set keep_hierarchy 1 A:top %n
synth -top elbert_tss -run :fine
# Adders map to Kogge-Stone carry trees, since ripple carries of the 33-bit time arithmetic miss the core period.
synth -top elbert_tss -run fine:check -extra-map +/choices/kogge-stone.v

# Register-level clock gates
# SCE is tied low here and joined to test_mode by the scan stage, so every gate opens in shift.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size 4

# Flops keep the names of the registers they hold
yosys rename -wire t:*DFF*

# Mapping
set dont_use {sg13g2_IOPad* sg13g2_Corner sg13g2_Filler* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdf* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# The area script maps faster logic than the delay script on this kit.
abc -liberty $cell_lib -D 9259 -script $::env(FLOW_DIR)/abc_area.script {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
tee -o $out/synth_check.txt check
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v.tmp

# Cell count, buffers and ties aside
tee -q -o $out/synth_stat.txt stat -top elbert_tss -liberty $cell_lib
set count 0
set buffers 0
set pads 0
set memories 0
set totals 0
set stat [open $out/synth_stat.txt]
while {[gets $stat line] >= 0} {
  if {[regexp {^=== design hierarchy ===} $line]} {
    set totals 1
  }
  if {!$totals || ![regexp {^\s+(\d+)\s+\S+\s+(\w+)$} $line all number cell]} {
    continue
  }
  switch -glob $cell {
    sg13g2_IOPad* {incr pads $number}
    sg13g2_buf_* - sg13g2_tie* {incr buffers $number}
    sg13g2_* {incr count $number}
    RM_IHPSG13_* {incr memories $number}
  }
}
close $stat
puts "SYNTH cells $count, buffers and ties $buffers, macros $memories, pads $pads"
set summary [open $out/synth_cells.txt w]
puts $summary "cells $count"
puts $summary "buffers_and_ties $buffers"
puts $summary "macros $memories"
puts $summary "pads $pads"
close $summary
file rename -force $out/synth.v.tmp $out/synth.v
