set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group mix
set mix {
  flop sg13g2_sdfrbpq_1
  tielo sg13g2_tielo
}
foreach {role name} $mix {
  if {[$db findMaster $name] eq "NULL"} {
    error "spare flops: the kit has no $name"
  }
}
set flop_master [$db findMaster [dict get $mix flop]]
set tie_master [$db findMaster [dict get $mix tielo]]
if {[$block findInst spare_regs_00_flop] ne "NULL"} {
  error "spare flops: the database has them already"
}

proc spare_flop_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# index of the nearest centre and its distance along x plus y
proc spare_flop_nearest {point centres} {
  lassign $point x y
  set best -1
  set nearest Inf
  set index 0
  foreach centre $centres {
    lassign $centre cx cy
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$d < $nearest} {
      set nearest $d
      set best $index
    }
    incr index
  }
  list $best $nearest
}

# clusters of least reach
# the start centres are taken farthest first. Each round gives every point
# to its nearest centre and moves the centre to the middle of its members'
# box turned by 45 degrees, which is the point of least farthest distance
# along x plus y.
proc spare_flop_centres {points count} {
  set first [lindex $points 0]
  foreach point $points {
    if {[lindex $point 0] + [lindex $point 1] < [lindex $first 0] + [lindex $first 1]} {
      set first $point
    }
  }
  set centres [list $first]
  while {[llength $centres] < $count} {
    set far ""
    set far_distance -1
    foreach point $points {
      set d [lindex [spare_flop_nearest $point $centres] 1]
      if {$d > $far_distance} {
        set far_distance $d
        set far $point
      }
    }
    lappend centres $far
  }
  for {set round 0} {$round < 50} {incr round} {
    set members [lrepeat $count {}]
    foreach point $points {
      set owner [lindex [spare_flop_nearest $point $centres] 0]
      lset members $owner [linsert [lindex $members $owner] end $point]
    }
    set next {}
    foreach group $members centre $centres {
      if {![llength $group]} {
        lappend next $centre
        continue
      }
      set us [lmap point $group {expr {[lindex $point 0] + [lindex $point 1]}}]
      set vs [lmap point $group {expr {[lindex $point 0] - [lindex $point 1]}}]
      set u [expr {([tcl::mathfunc::min {*}$us] + [tcl::mathfunc::max {*}$us]) / 2.0}]
      set v [expr {([tcl::mathfunc::min {*}$vs] + [tcl::mathfunc::max {*}$vs]) / 2.0}]
      lappend next [list [expr {($u + $v) / 2.0}] [expr {($u - $v) / 2.0}]]
    }
    if {$next eq $centres} {
      break
    }
    set centres $next
  }
  return $centres
}

# register file
set registers {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match u_regs.* [$inst getName]]} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  error "spare flops: no flop found under u_regs"
}
set points [lmap inst $registers {spare_flop_centre $inst}]

# free control flops
# a group flop is free while its data input sits on a tie-low net and its
# output drives nothing. A metal-only change takes them out of the groups.
set free {}
foreach inst [$block getInsts] {
  if {![string match spare_control_*_flop [$inst getName]]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm Q] getNet]
  if {$data eq "NULL" || ($output ne "NULL" && [llength [$output getITerms]] > 1)} {
    continue
  }
  foreach iterm [$data getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] getMaster] eq $tie_master} {
      lappend free $inst
      break
    }
  }
}
set free_centres [lmap inst $free {spare_flop_centre $inst}]

# free gaps
# a flop and its tie sit side by side in a free stretch of row
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set flop_width [$flop_master getWidth]
set flop_height [$flop_master getHeight]
set pair_width [expr {$flop_width + [$tie_master getWidth]}]
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set gaps {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set x [$box xMin]
  set taken {}
  if {[dict exists $occupied $y]} {
    set taken [lsort -integer -index 0 [dict get $occupied $y]]
  }
  lappend taken [list [$box xMax] [$box xMax]]
  foreach interval $taken {
    lassign $interval start end
    if {$end <= $x || $start > [$box xMax]} {
      continue
    }
    if {$start - $x >= $pair_width} {
      lappend gaps [list $x [expr {$start - $pair_width}] $y]
    }
    set x [expr {max($x, $end)}]
  }
}

# count
# registers that a free control flop already reaches are left out. The
# flops are planned to 145 um, so that a shift in legalization keeps them
# within the 150 um reach. One more cluster is taken at a time until every
# register is within that reach of a planned flop's place in a free gap.
set reach [expr {150.0 * $dbu}]
set planned [expr {145.0 * $dbu}]
set open {}
foreach point $points {
  if {[lindex [spare_flop_nearest $point $free_centres] 1] > $planned} {
    lappend open $point
  }
}
set anchors {}
set farthest 0.0
for {set count 1} {$count <= [llength $open]} {incr count} {
  set left $gaps
  set anchors {}
  foreach centre [spare_flop_centres $open $count] {
    lassign $centre x y
    set x [expr {$x - $flop_width / 2.0}]
    set y [expr {$y - $flop_height / 2.0}]
    set best -1
    set best_distance Inf
    set index 0
    foreach gap $left {
      lassign $gap first last row_y
      set d [expr {abs($y - $row_y) + max(0, $first - $x, $x - $last)}]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    if {$best < 0} {
      error "spare flops: no free stretch of row is left"
    }
    lassign [lindex $left $best] first last row_y
    set anchor_x [expr {max($first, min($last, round($x)))}]
    set anchor_x [expr {$first + ($anchor_x - $first) / $site_width * $site_width}]
    lappend anchors [list $anchor_x $row_y]
    set left [lreplace $left $best $best]
  }
  set centres $free_centres
  foreach anchor $anchors {
    lappend centres [list [expr {[lindex $anchor 0] + $flop_width / 2.0}] \
      [expr {[lindex $anchor 1] + $flop_height / 2.0}]]
  }
  set farthest 0.0
  foreach point $open {
    set farthest [expr {max($farthest, [lindex [spare_flop_nearest $point $centres] 1])}]
  }
  if {$farthest <= $planned} {
    break
  }
}
if {$farthest > $planned} {
  error [format "spare flops: %d flops leave a register %.1f um from the nearest" \
    [llength $anchors] [expr {$farthest / $dbu}]]
}

# old placement
set held {}
foreach inst [$block getInsts] {
  lappend held $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]
}

# flops
# every input of a flop, clock, reset and scan pins included, is held low by
# its own tielo. The output is left open for later changes.
set added {}
set index 0
foreach anchor [lsort -integer -index 0 [lsort -integer -index 1 $anchors]] {
  lassign $anchor x y
  set prefix [format spare_regs_%02d $index]
  set low [odb::dbNet_create $block ${prefix}_low]
  set flop [odb::dbInst_create $block $flop_master ${prefix}_flop]
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tielo]
  $tie setLocation [expr {$x + $flop_width}] $y
  $tie setPlacementStatus PLACED
  foreach iterm [$flop getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $low
    }
  }
  [$tie findITerm L_LO] connect $low
  lappend added $flop $tie
  incr index
}

# legal places
# every old instance is locked while the new cells are legalized, so that
# only the new cells move, and gets its own status back after.
foreach {inst status location orient} $held {
  if {[$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status location orient} $held {
  $inst setPlacementStatus $status
}
set moved {}
foreach {inst status location orient} $held {
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved [$inst getName]
  }
}
if {[llength $moved]} {
  error "spare flops: [llength $moved] old instances moved, such as [lindex $moved 0]"
}
check_placement -verbose

# dont touch
# the flops are left free, because the clock tree builder stops at a flop
# that it may not touch. The tie nets are held, so that no repair step
# puts a buffer between a spare flop and its tie.
foreach {flop tie} $added {
  $tie setDoNotTouch 1
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# supplies
global_connect
set floating {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "spare flops: [llength $floating] supply pins are unconnected, such as [lindex $floating 0]"
}

# reach
# each register is served by its nearest free flop, old or new
set servers [concat $free [lmap {flop tie} $added {set flop}]]
set centres [lmap inst $servers {spare_flop_centre $inst}]
set served [lrepeat [llength $servers] 0]
set farthest_of [lrepeat [llength $servers] {0.0 -}]
set farthest 0.0
foreach inst $registers point $points {
  lassign [spare_flop_nearest $point $centres] best distance
  lset served $best [expr {[lindex $served $best] + 1}]
  if {$distance >= [lindex $farthest_of $best 0]} {
    lset farthest_of $best [list $distance [$inst getName]]
  }
  set farthest [expr {max($farthest, $distance)}]
}

# report
set report [open $::env(RESULTS_DIR)/spare_flops.txt w]
puts $report [format "%-22s %9s %9s %6s %8s  %s" flop x_um y_um served reach_um farthest_register]
foreach inst $servers centre $centres count $served entry $farthest_of {
  if {$count == 0 && [string match spare_control_* [$inst getName]]} {
    continue
  }
  lassign $centre x y
  lassign $entry distance name
  puts $report [format "%-22s %9.2f %9.2f %6d %8.1f  %s" [$inst getName] [expr {$x / $dbu}] \
    [expr {$y / $dbu}] $count [expr {$distance / $dbu}] $name]
}
close $report
puts [format "spare flops: %d register file flops, %d free control flops, %d flops added, farthest register %.1f um from a free flop" \
  [llength $registers] [llength $free] [expr {[llength $added] / 2}] [expr {$farthest / $dbu}]]
if {$farthest > $reach} {
  error [format "spare flops: a register lies %.1f um from the nearest free flop" [expr {$farthest / $dbu}]]
}
