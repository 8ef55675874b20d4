# cell and macro area
# the scan swap comes after the floorplan, so every plain flop is counted at
# the area of its scan twin (sg13g2_dfrbp_1 as sg13g2_sdfrbp_1).
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  set site [$master getSite]
  set scan_twin [$db findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if {$scan_twin ne "NULL"} {
    set master $scan_twin
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# core at 1.4:1
# the outline is fixed at RTL freeze: 426 rows of 4,697 sites give 56% for
# the frozen netlist (537,763 um2 of cells with scan flops, 1,495,040 um2 of
# macros). The area above is printed so that a later netlist shows its own
# utilization against the frozen core.
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows 426
set sites 4697

# square core
# 508 rows of 3,988 sites hold release 2.1's netlist with its spare cells
# (551,610 um2 of cells with scan flops and 9,812 um2 of spares) at 55.95%
# and make a square die with the same margins.
if {$::env(OUTLINE) eq "square"} {
  set rows 508
  set sites 3988
}
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# margins on the site and track grid
set margin_x [expr {22 * $site_width}]
set margin_y [expr {2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / $core_width / $core_height}]]

# tracks
# Metal1 to Metal5 follow the cells' pin grid of 0.48 um in x and 0.42 um in
# y on both axes, in place of the technology pitches, which miss it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# routing layers
set_routing_layers -signal Metal2-Metal5
