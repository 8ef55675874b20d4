set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(40.0 * $dbu)}]

proc macro_bbox {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "regions: no macro $name"
  }
  return [$inst getBBox]
}

# bands of the square outline
# the middle band lies between rows B and C of the store, the north band
# above row A, and the strip between the store's east column and the core
# edge down to the middle band. Left free, the placer filled the middle
# band with the correlator and put the resampler over row A.
set row_a [macro_bbox u_store.u_f1_p0.u_macro]
set row_b [macro_bbox u_store.u_f1_p1.u_macro]
set row_c [macro_bbox u_store.u_f1_p2.u_macro]
set column [macro_bbox u_accum.u_col.u_macro]
set middle [list [$core xMin] [expr {[$row_c yMax] + $halo}] [$core xMax] [expr {[$row_b yMin] - $halo}]]
set middle_west [lreplace $middle 2 2 [expr {[$column xMin] - $halo}]]
set north [list [$core xMin] [expr {[$row_a yMax] + $halo}] [$core xMax] [$core yMax]]
set strip [list [expr {[$row_a xMax] + $halo}] [lindex $middle 1] [$core xMax] [lindex $north 1]]

# cells by band
# every cell of a unit has its band, from its name or its netlist
# neighbours, in the file that the place stage is given. The placer keeps
# cells of no band out of the bands, so the image store's logic goes to
# its channels. The correlator shares its band with the accumulator, whose
# SRAMs it reads at the east end of the middle band.
set middle_east [lreplace [lreplace $middle 2 2 [lindex $strip 0]] 0 0 [lindex $middle_west 2]]
set boxes(sample) [list $middle_west]
set boxes(control) [list $north $strip $middle_east]
set band_of [dict create]
set file [open $::env(UNIT_BANDS)]
while {[gets $file line] >= 0} {
  lassign [split $line " "] name band
  dict set band_of $name $band
}
close $file

# cells that the place stage made before this step, such as a tie cell
# for each load or a buffer at each port, take the band of their
# neighbours, or of the box that holds their port's pin
proc box_holds {box x y} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

set added 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[[$inst getMaster] isBlock] || [dict exists $band_of $name]} {
    continue
  }
  set votes [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set other_name [string map {\\ {}} [[$other getInst] getName]]
      if {$other_name ne $name && [dict exists $band_of $other_name]} {
        dict incr votes [dict get $band_of $other_name]
      }
    }
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      foreach band {sample control} {
        foreach box $boxes($band) {
          if {[box_holds $box $x $y]} {
            dict incr votes $band 10
          }
        }
      }
    }
  }
  set band none
  set best 0
  dict for {candidate count} $votes {
    if {$count > $best} {
      set band $candidate
      set best $count
    }
  }
  dict set band_of $name $band
  incr added
}
puts "regions: $added cells made by the place stage take the band of their neighbours"

foreach name {sample control} {
  set region [odb::dbRegion_create $block ${name}_band]
  $region setRegionType INCLUSIVE
  foreach box $boxes($name) {
    odb::dbBox_create $region {*}$box
  }
  set group($name) [odb::dbGroup_create $region ${name}_band]
  set members($name) 0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set band [dict get $band_of [string map {\\ {}} [$inst getName]]]
  if {$band ne "none"} {
    $group($band) addInst $inst
    incr members($band)
  }
}
# cell area and density of each band for the record
proc row_area {box} {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set bounds [$row getBBox]
    set width [expr {min($x1, [$bounds xMax]) - max($x0, [$bounds xMin])}]
    set height [expr {min($y1, [$bounds yMax]) - max($y0, [$bounds yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
    }
  }
  return $area
}

set file [open $::env(RESULTS_DIR)/bands.txt w]
puts $file [format "%-8s %6s %12s %12s %8s" band cells cells_um2 rows_um2 density]
foreach name {sample control} {
  set cell_area 0.0
  foreach inst [$group($name) getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set rows 0.0
  foreach box $boxes($name) {
    set rows [expr {$rows + [row_area $box]}]
  }
  set line [format "%-8s %6d %12.0f %12.0f %7.1f%%" $name $members($name) [expr {$cell_area / $dbu / $dbu}] \
    [expr {$rows / $dbu / $dbu}] [expr {100.0 * $cell_area / $rows}]]
  puts $file $line
  puts "regions: $line"
  set band_cells($name) $cell_area
  set band_rows($name) $rows
}
set cell_area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$inst getGroup] eq "NULL"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr count
  }
}
set rows [expr {[row_area [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]] - $band_rows(sample) - $band_rows(control)}]
set line [format "%-8s %6d %12.0f %12.0f %7.1f%%" rest $count [expr {$cell_area / $dbu / $dbu}] \
  [expr {$rows / $dbu / $dbu}] [expr {100.0 * $cell_area / $rows}]]
puts $file $line
puts "regions: $line"
close $file

# strip beside rows C and D
# u_row ends 11 um short of the core edge, so nets from these rows reach
# the rest of the design only past it. Store cells spread there sent 78
# nets through that gap, 3 tracks over Metal2's capacity, so the rows are
# kept empty in global placement.
set ::band_blockages [list [odb::dbBlockage_create $block [lindex $strip 0] [$core yMin] [$core xMax] [lindex $middle 1]]]
