set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set halo 40.0

proc grid_down {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc grid_up {value origin pitch} {
  expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}
}

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^$pattern\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: $pattern matches [llength $found] macros"
  }
  return [lindex $found 0]
}

proc macro_size {pattern} {
  set master [[find_macro $pattern] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

proc place_sram {pattern x y orientation halo} {
  set inst [find_macro $pattern]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# image store
# frame 0 is the west column and frame 1 the east one, with the spine between
# them. Rows A and B (planes 0 and 1) face channel X, rows C and D (planes 2
# and 3) face channel Y. R0 puts the pins on the south edge, MX on the north.
# The channels reach the middle band only down the spine and past the west
# end of the rows, so frame 0 stands 14.4 um off the core edge and the spine
# is 75 um wide. Both passages overflowed by up to 14 vertical tracks at
# global route when frame 0 stood on the core edge and the spine was 60 um.
#
# On the square outline the store keeps these distances, and the 82 rows
# that the square adds over release 2.1's core make a north band above
# row A. Its spine also carries the nets between the north band and the
# middle band, above all the sequencer's 112 to the resampler, and at 75 um
# it was up to 4 tracks short at global route, so it is 90 um wide.
lassign [macro_size u_store.u_f0_p0.u_macro] store_width store_height
set spine [expr {$::env(OUTLINE) eq "square" ? 90.0 : 75.0}]
set channel 120.0
set north_band [expr {$::env(OUTLINE) eq "square" ? 82 * $row_height : 0.0}]
set frame_x(0) [expr {$core_x0 + 30 * $site_width}]
set frame_x(1) [grid_up [expr {$frame_x(0) + $store_width + $spine}] $core_x0 $site_width]
set plane_y(3) $core_y0
set plane_y(2) [grid_up [expr {$core_y0 + $store_height + $channel}] $core_y0 $row_height]
set plane_y(0) [grid_down [expr {$core_y1 - $north_band - $store_height}] $core_y0 $row_height]
set plane_y(1) [grid_down [expr {$plane_y(0) - $channel - $store_height}] $core_y0 $row_height]
foreach plane {0 1 2 3} orientation {R0 MX R0 MX} {
  foreach frame {0 1} {
    place_sram u_store.u_f${frame}_p${plane}.u_macro $frame_x($frame) $plane_y($plane) $orientation $halo
  }
}
set middle_y0 [expr {$plane_y(2) + $store_height}]
set middle_y1 $plane_y(1)

# accumulator SRAMs
# u_ang and u_row face south and u_col north, across the channel that holds
# the accumulator logic. The gather keeps 100 um of rows east of the spine.
# u_col is aligned with u_ang, not u_row, so that it reaches the east band
# by under 60 um and leaves the correlator its rows.
lassign [macro_size u_accum.u_ang.u_macro] profile_width profile_height
set angle_x [grid_up [expr {$frame_x(1) + $halo + 100.0}] $core_x0 $site_width]
set row_x [grid_up [expr {$angle_x + $profile_width + $halo}] $core_x0 $site_width]
set profile_y [grid_down [expr {$middle_y1 - $halo - $profile_height}] $core_y0 $row_height]
set column_y [grid_up [expr {$middle_y0 + $halo}] $core_y0 $row_height]
if {$::env(OUTLINE) ne "square"} {
  place_sram u_accum.u_ang.u_macro $angle_x $profile_y R0 $halo
  place_sram u_accum.u_row.u_macro $row_x $profile_y R0 $halo
  place_sram u_accum.u_col.u_macro $angle_x $column_y MX $halo
}

# accumulator SRAMs on the square outline
# the correlator reaches the middle band down the strip east of the store.
# u_row ends under 30 um short of the core edge, and with u_ang and u_row at
# the top of the band the strip's nets squeezed past it there, 10 tracks
# over Metal2's capacity at global route. So u_col, which ends 182 um short of
# the edge, takes the top and faces south, and u_ang and u_row face north
# from the bottom, beside the strip along rows C and D, which no band uses.
if {$::env(OUTLINE) eq "square"} {
  lassign [macro_size u_accum.u_col.u_macro] - column_height
  set column_top_y [grid_down [expr {$middle_y1 - $halo - $column_height}] $core_y0 $row_height]
  place_sram u_accum.u_col.u_macro $angle_x $column_top_y R0 $halo
  place_sram u_accum.u_ang.u_macro $angle_x $column_y MX $halo
  place_sram u_accum.u_row.u_macro $row_x $column_y MX $halo
}

# reference SRAMs
# both stand at the east edge with their pins toward the correlator lanes,
# which fill the east band between them. u_ref_ang lies on the south edge of
# the core, so that no logic is left south of it to reach its pins the long
# way round, and u_ref_xy leaves 150 um of rows under the control port for
# the register file.
set reference_x [grid_down [expr {$core_x1 - $profile_width}] $core_x0 $site_width]
set register_rows 150.0
if {$::env(OUTLINE) ne "square"} {
  place_sram u_corr.u_ref_xy.u_macro $reference_x \
    [grid_down [expr {$core_y1 - $register_rows - $halo - $profile_height}] $core_y0 $row_height] R0 $halo
  place_sram u_corr.u_ref_ang.u_macro $reference_x $core_y0 MX $halo
}

# reference SRAMs on the square outline
# both lie in the north band on row A's halo with their pins north, so that
# the band's rows run unbroken over the spine for the clock trunk and east
# of u_ref_xy for the correlator, which reaches the accumulator SRAMs down
# the strip east of the store. u_ref_ang stands over frame 0 and u_ref_xy
# over frame 1, at the west end of each.
if {$::env(OUTLINE) eq "square"} {
  set reference_y [grid_up [expr {$plane_y(0) + $store_height + $halo}] $core_y0 $row_height]
  place_sram u_corr.u_ref_ang.u_macro $frame_x(0) $reference_y MX $halo
  place_sram u_corr.u_ref_xy.u_macro $frame_x(1) $reference_y MX $halo
}

# rows clear of the halos
# row pieces under 50 um are dropped, since they can miss the TopMetal1
# straps of one net.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 50

# macro places for the record
set file [open $::env(RESULTS_DIR)/macros.txt w]
puts $file [format "%-28s %-6s %9s %9s %9s %9s" macro orient x0_um y0_um x1_um y1_um]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [format "%-28s %-6s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}
close $file
