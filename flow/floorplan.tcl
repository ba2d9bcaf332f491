# Floorplan: outline from the netlist, tracks and rows
source $::env(FLOW_DIR)/kit.tcl
read_verilog $::env(FLOW_OUT)/synth.v
link_design elbert_tss
set_dont_use $dont_use

# ABC's buffers go now, and repair puts back what the placed nets need
remove_buffers

# Core size from the netlist
# Flops count at the area of their scan twins, since scan replaces every one of them before placement.
set utilization 0.53
set cell_area 0.0
set macro_area 0.0
set scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  switch [$master getType] {
    CORE {set cell_area [expr {$cell_area + $area}]}
    BLOCK {set macro_area [expr {$macro_area + $area}]}
  }
}

# The core holds the routed cells at 53%, so the synthesized area is scaled by what the later stages add: taps,
# the clock tree, repair and hold buffers took 928,327 um2 after scan replacement to 1,240,915 um2 routed (run flow12).
set routed_growth 1.337
# The core side is a whole number of 30.24 um steps, so it holds whole sites (0.48) and rows (3.78).
set step 30.24
set square_side [expr {ceil(sqrt(($cell_area * $routed_growth + $macro_area) / $utilization) / $step) * $step}]

# The die area limit fixes the outline at the 53% square of the RTL frozen for release 1.0 (core 2691.36 um).
# A later netlist keeps it while its routed estimate stays within the floorplan check's 2.5 points of 53%.
set core_side 2691.36
set estimate [expr {($cell_area * $routed_growth + $macro_area) / ($core_side * $core_side)}]
if {abs($estimate - $utilization) > 0.025} {
  error [format "routed estimate %.1f%% in the fixed core of %.2f um (a 53%% square would be %.2f um)" \
    [expr {100.0 * $estimate}] $core_side $square_side]
}

# Ring from the die edge inwards: 140 um for seal ring and bond pads, 180 um of pads, 30 um for the core ring.
# The core origin is rounded up to the same 30.24 um step, because rows start at multiples of 3.78 um from the die origin.
set core_offset [expr {ceil((140.0 + 180.0 + 30.0) / $step) * $step}]
set die_side [expr {$core_side + 2 * $core_offset}]
puts [format "FLOOR cells %.0f um2 (%.0f um2 routed), macros %.0f um2, core %.2f um (%.1f%% estimated, 53%% square %.2f um), die %.2f um" \
  $cell_area [expr {$cell_area * $routed_growth}] $macro_area $core_side [expr {100.0 * $estimate}] $square_side $die_side]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_offset $core_offset [expr {$core_offset + $core_side}] [expr {$core_offset + $core_side}]]

# Routing tracks
# Metal1 to Metal5 run on the cells' own grid of 0.48 um by 0.42 um, which the kit's track offsets miss.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

write_db $::env(FLOW_OUT)/floorplan_outline.odb
