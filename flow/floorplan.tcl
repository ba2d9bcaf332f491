# Floorplan: outline from the netlist, tracks and rows
source $::env(FLOW_DIR)/kit.tcl
read_verilog $::env(FLOW_OUT)/synth.v
link_design elbert_tss
set_dont_use $dont_use

# ABC's buffers go now, and repair puts back what the placed nets need
remove_buffers

# Cell and macro area of the netlist
# Flops count at the area of their scan twins, since scan replaces every one of them before placement.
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

# The synthesized area is scaled by what the later stages add: taps, the clock tree, repair and hold buffers.
# The RTL of release run 9 synthesizes to 970,764 um2 here, and that run routed 1,398,813 um2 of cells.
set routed_growth 1.441
set routed_area [expr {$cell_area * $routed_growth + $macro_area}]

# The side is a whole number of 30.24 um steps, so it holds whole sites (0.48) and rows (3.78). It goes to the
# nearest step, because a step moves the figure by about 1.2 points and rounding up can leave it below 52%.
set utilization 0.53
set step 30.24
set exact_side [expr {sqrt($routed_area / $utilization)}]
set core_side [expr {round($exact_side / $step) * $step}]
set estimate [expr {$routed_area / ($core_side * $core_side)}]

# Ring from the die edge inwards: 140 um for seal ring and bond pads, 180 um of pads, 30 um for the core ring.
# The core origin is rounded up to the same 30.24 um step, because rows start at multiples of 3.78 um from the die origin.
set core_offset [expr {ceil((140.0 + 180.0 + 30.0) / $step) * $step}]
set die_side [expr {$core_side + 2 * $core_offset}]
puts [format "FLOOR cells %.0f um2 (%.0f um2 routed), macros %.0f um2, core %.2f um (%.2f um exact, %.2f%% estimated), die %.2f um" \
  $cell_area [expr {$cell_area * $routed_growth}] $macro_area $core_side $exact_side [expr {100.0 * $estimate}] $die_side]

# The nearest step leaves the estimate within about 0.6 points of 53%, so a figure further off means the area
# count itself is wrong. The sign-off bound is 52 to 54%.
if {abs($estimate - $utilization) > 0.006} {
  error [format "routed estimate %.2f%% in a core of %.2f um lies outside 52.4 to 53.6%%" \
    [expr {100.0 * $estimate}] $core_side]
}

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
