set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# group mix
set mix {
  inv_a sg13g2_inv_1
  inv_b sg13g2_inv_1
  nand2_a sg13g2_nand2_1
  nand2_b sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  a22oi sg13g2_a22oi_1
  mux2 sg13g2_mux2_1
  buf sg13g2_buf_2
  flop sg13g2_sdfrbpq_1
  tiehi sg13g2_tiehi
  tielo sg13g2_tielo
}
set group_size [expr {[llength $mix] / 2}]
foreach {role name} $mix {
  if {[$db findMaster $name] eq "NULL"} {
    error "spares: the kit has no $name"
  }
}

# units
# each with its least number of groups and its instance prefixes. Every
# unit gets at least two, since the writer, the control logic and the
# accumulator each lie in two places, at the spine and at the west edge,
# under the control port or at the east end of the accumulator SRAMs. The
# image store's logic lies in strips along its two channels, each 1,600 um
# long, and along the edges of the middle band next to the tiles. Its share
# by count, two or three groups, left the capture registers at the channel
# ends about 1,000 um from a group, so it gets at least six.
set units {
  corr 2 {u_corr}
  sample 2 {u_resampler u_gather u_interp}
  control 2 {u_seq u_regs u_bridge u_core_rst u_ctl_rst}
  writer 2 {u_writer}
  accum 2 {u_accum}
  store 6 {u_store}
}
set unit_of_prefix [dict create]
foreach {unit least prefixes} $units {
  foreach prefix $prefixes {
    dict set unit_of_prefix $prefix $unit
  }
}

# unit named by an instance or net
# the procs carry a prefix of their own, because the placement stage has
# already defined bisect, extent and distance for the scan chains.
proc spare_unit {name unit_of_prefix} {
  set dot [string first . $name]
  if {$dot < 1} {
    return ""
  }
  set prefix [string range $name 0 $dot-1]
  if {[dict exists $unit_of_prefix $prefix]} {
    return [dict get $unit_of_prefix $prefix]
  }
  return ""
}

# equal parts, each cut across the longer side of its points' box
proc spare_bisect {points count} {
  if {$count == 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {$count / 2}]
  set cut [expr {[llength $points] * $half / $count}]
  concat [spare_bisect [lrange $sorted 0 $cut-1] $half] \
    [spare_bisect [lrange $sorted $cut end] [expr {$count - $half}]]
}

# k-means, started from the bisection's parts
proc spare_clusters {points count} {
  set count [expr {min($count, [llength $points])}]
  set centres {}
  foreach part [spare_bisect $points $count] {
    set xs [lmap point $part {lindex $point 0}]
    set ys [lmap point $part {lindex $point 1}]
    lappend centres [expr {double([tcl::mathop::+ {*}$xs]) / [llength $part]}] \
      [expr {double([tcl::mathop::+ {*}$ys]) / [llength $part]}]
  }
  set owners {}
  for {set round 0} {$round < 40} {incr round} {
    set sums [lrepeat [expr {3 * $count}] 0.0]
    set next {}
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance Inf
      set index 0
      foreach {cx cy} $centres {
        set d [expr {($x - $cx) * ($x - $cx) + ($y - $cy) * ($y - $cy)}]
        if {$d < $best_distance} {
          set best_distance $d
          set best $index
        }
        incr index
      }
      lappend next $best
      lset sums [expr {3 * $best}] [expr {[lindex $sums [expr {3 * $best}]] + $x}]
      lset sums [expr {3 * $best + 1}] [expr {[lindex $sums [expr {3 * $best + 1}]] + $y}]
      lset sums [expr {3 * $best + 2}] [expr {[lindex $sums [expr {3 * $best + 2}]] + 1}]
    }
    if {$next eq $owners} {
      break
    }
    set owners $next
    set largest 0
    set small {}
    for {set index 0} {$index < $count} {incr index} {
      lassign [lrange $sums [expr {3 * $index}] [expr {3 * $index + 2}]] sx sy n
      if {$n > 0} {
        lset centres [expr {2 * $index}] [expr {$sx / $n}]
        lset centres [expr {2 * $index + 1}] [expr {$sy / $n}]
      }
      if {$n > [lindex $sums [expr {3 * $largest + 2}]]} {
        set largest $index
      }
      if {$n < 0.2 * [llength $points] / $count} {
        lappend small $index
      }
    }

    # a cluster caught by a few stray cells is moved to the point of the
    # largest cluster farthest from that cluster's centre
    if {[llength $small] && $round < 30} {
      lassign [lrange $centres [expr {2 * $largest}] [expr {2 * $largest + 1}]] lx ly
      set far ""
      set far_distance -1
      foreach point $points owner $owners {
        lassign $point x y
        set d [expr {($x - $lx) * ($x - $lx) + ($y - $ly) * ($y - $ly)}]
        if {$owner == $largest && $d > $far_distance} {
          set far_distance $d
          set far $point
        }
      }
      lset centres [expr {2 * [lindex $small 0]}] [lindex $far 0]
      lset centres [expr {2 * [lindex $small 0] + 1}] [lindex $far 1]
    }
  }
  set result {}
  foreach {cx cy} $centres {
    lappend result [list [expr {round($cx)}] [expr {round($cy)}]]
  }
  return $result
}

# logic cells
# fill, tap and antenna cells are left out by their class. The clock gates
# and the cells that drive a clock net count towards the instance count but
# belong to no unit, because no metal-only change rewires the tree.
set is_clock [dict create]
foreach cell [get_cells * -filter "is_clock_gate == 1"] {
  dict set is_clock [sta::sta_to_db_inst $cell] 1
}
set logic {}
set excluded {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![string match CORE* $type] || $type in $excluded} {
    continue
  }
  lappend logic $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      dict set is_clock $inst 1
    }
  }
}
set instance_count [llength $logic]

# unit of each cell
# cells under a unit's hierarchy take its name. Synthesis flattened the
# logic gates and the repair steps added buffers, so those take the unit
# that most of their netlist neighbours have, over nets of up to 16 cells,
# and the unit named by such a net.
set unit_of [dict create]
foreach inst $logic {
  if {![dict exists $is_clock $inst]} {
    dict set unit_of $inst [spare_unit [$inst getName] $unit_of_prefix]
  }
}
set neighbours [dict create]
set net_votes [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set members {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[dict exists $unit_of $inst]} {
      lappend members $inst
    }
  }
  if {[llength $members] < 1 || [llength $members] > 16} {
    continue
  }
  set named [spare_unit [$net getName] $unit_of_prefix]
  foreach inst $members {
    if {$named ne ""} {
      dict lappend net_votes $inst $named
    }
    foreach other $members {
      if {$other ne $inst} {
        dict lappend neighbours $inst $other
      }
    }
  }
}
for {set round 0} {$round < 100} {incr round} {
  set found {}
  dict for {inst unit} $unit_of {
    if {$unit ne ""} {
      continue
    }
    set votes [dict create]
    if {[dict exists $net_votes $inst]} {
      foreach named [dict get $net_votes $inst] {
        dict incr votes $named
      }
    }
    if {[dict exists $neighbours $inst]} {
      foreach other [dict get $neighbours $inst] {
        set named [dict get $unit_of $other]
        if {$named ne ""} {
          dict incr votes $named
        }
      }
    }
    set best ""
    set best_votes 0
    foreach {unit - -} $units {
      if {[dict exists $votes $unit] && [dict get $votes $unit] > $best_votes} {
        set best $unit
        set best_votes [dict get $votes $unit]
      }
    }
    if {$best ne ""} {
      lappend found $inst $best
    }
  }
  if {![llength $found]} {
    break
  }
  foreach {inst unit} $found {
    dict set unit_of $inst $unit
  }
}

# cells to serve
# buffers, inverters, delay and tie cells carry signals rather than logic.
# The repair steps strung them along long nets and put ties at the SRAM
# pins, far from the logic that they belong to, so they join neither the
# shares nor the distances.
set inputs_of [dict create]
set unattributed 0
set cells [dict create]
dict for {inst unit} $unit_of {
  if {$unit eq ""} {
    incr unattributed
    continue
  }
  set master [$inst getMaster]
  if {![dict exists $inputs_of $master]} {
    set count 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr count
      }
    }
    dict set inputs_of $master $count
  }
  if {[dict get $inputs_of $master] < 2} {
    continue
  }
  set box [$inst getBBox]
  dict lappend cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}
puts [format "spares: %d logic instances, %d clock cells, %d cells of no unit" \
  $instance_count [dict size $is_clock] $unattributed]
foreach {unit - -} $units {
  if {![dict exists $cells $unit]} {
    error "spares: no logic found for the $unit unit"
  }
}

# number of groups
# spare cells make 1.5% of the logic instances. The groups are shared out
# by the units' logic cell counts, a unit whose share falls short of its
# least number takes that number, and the largest remainders take the
# groups left over.
set group_count [expr {round(0.015 * $instance_count / $group_size)}]
set shares [dict create]
while 1 {
  set left $group_count
  set counted 0
  foreach {unit least -} $units {
    if {[dict exists $shares $unit]} {
      incr left -[dict get $shares $unit]
    } else {
      incr counted [llength [dict get $cells $unit]]
    }
  }
  set short {}
  set remainders {}
  set given 0
  foreach {unit least -} $units {
    if {[dict exists $shares $unit]} {
      continue
    }
    set exact [expr {double($left) * [llength [dict get $cells $unit]] / $counted}]
    if {$exact < $least} {
      lappend short $unit $least
    }
    lappend remainders [list $unit [expr {int($exact)}] [expr {$exact - int($exact)}]]
    incr given [expr {int($exact)}]
  }
  if {![llength $short]} {
    break
  }
  foreach {unit least} $short {
    dict set shares $unit $least
  }
}
foreach entry [lsort -real -decreasing -index 2 $remainders] {
  lassign $entry unit whole -
  dict set shares $unit [expr {$whole + ($given < $left)}]
  incr given [expr {$given < $left}]
}

# reach
# the share by count leaves the units that lie in several places, such as
# the store's channels, with cells far from every group. The unit with the
# farthest cell gets one more group at a time until every unit's cells
# have a group within 400 um, the length that a group's buffer drives
# within the slew limit with room to spare, or the spares reach 2% of the
# logic instances.
proc spare_farthest {points centres} {
  set farthest 0
  foreach point $points {
    lassign $point x y
    set nearest Inf
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  return $farthest
}

set reach [expr {400 * $dbu}]
set most [expr {int(0.02 * $instance_count / $group_size)}]
set farthest_of [dict create]
set centres_of [dict create]
foreach {unit - -} $units {
  dict set centres_of $unit [spare_clusters [dict get $cells $unit] [dict get $shares $unit]]
  dict set farthest_of $unit [spare_farthest [dict get $cells $unit] [dict get $centres_of $unit]]
}
set total [tcl::mathop::+ {*}[dict values $shares]]

# In a full layout (SPARE_FULL_LAYOUT=1) each further group goes to the
# farthest cell of the unit that has it, and the other groups stay where
# they are. k-means gives a new group to the crowd of its unit, so a lone
# cell far from the rest, such as a gate placed among another unit's
# logic, was never reached and took every group left. The release 1.2 ECO
# ran with k-means alone.
proc spare_farthest_cell {points centres} {
  set farthest -1
  set cell {}
  foreach point $points {
    lassign $point x y
    set nearest Inf
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set cell $point
    }
  }
  return $cell
}

while {$::env(SPARE_FULL_LAYOUT) && $total < $most} {
  set worst ""
  dict for {unit farthest} $farthest_of {
    if {$farthest > $reach && ($worst eq "" || $farthest > [dict get $farthest_of $worst])} {
      set worst $unit
    }
  }
  if {$worst eq ""} {
    break
  }
  set centres [dict get $centres_of $worst]
  lappend centres [spare_farthest_cell [dict get $cells $worst] $centres]
  dict set centres_of $worst $centres
  dict incr shares $worst
  incr total
  dict set farthest_of $worst [spare_farthest [dict get $cells $worst] $centres]
}

while {!$::env(SPARE_FULL_LAYOUT) && $total < $most} {
  set worst ""
  dict for {unit farthest} $farthest_of {
    if {$farthest > $reach && ($worst eq "" || $farthest > [dict get $farthest_of $worst])} {
      set worst $unit
    }
  }
  if {$worst eq ""} {
    break
  }
  dict incr shares $worst
  incr total
  dict set farthest_of $worst [spare_farthest [dict get $cells $worst] \
    [spare_clusters [dict get $cells $worst] [dict get $shares $worst]]]
}

# free gaps
# each group is anchored in the free stretch of row nearest to its cluster's
# centre that can take its widest cell, the flop. Without that the flop
# was pushed up to 80 um from the rest of its group in the correlator.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set widest 0
foreach {role name} $mix {
  set widest [expr {max($widest, [[$db findMaster $name] getWidth])}]
}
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
    if {$start - $x >= $widest} {
      lappend gaps [list $x [expr {$start - $widest}] $y]
    }
    set x [expr {max($x, $end)}]
  }
}

# group places
# each unit's cells are clustered, one group to a cluster, and the groups
# are numbered from west to east.
set groups {}
foreach {unit - -} $units {
  set anchors {}
  if {$::env(SPARE_FULL_LAYOUT)} {
    set centres [dict get $centres_of $unit]
  } else {
    set centres [spare_clusters [dict get $cells $unit] [dict get $shares $unit]]
  }
  foreach centre $centres {
    lassign $centre x y
    set best -1
    set best_distance Inf
    set index 0
    foreach gap $gaps {
      lassign $gap first last row_y
      set d [expr {abs($y - $row_y) + max(0, $first - $x, $x - $last)}]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    if {$best < 0} {
      error "spares: no free stretch of row is left for a $unit group"
    }
    lassign [lindex $gaps $best] first last row_y
    set anchor_x [expr {max($first, min($last, $x))}]
    set anchor_x [expr {$first + ($anchor_x - $first) / $site_width * $site_width}]
    lappend anchors [list $anchor_x $row_y]
    set gaps [lreplace $gaps $best $best]
  }
  set index 0
  foreach anchor [lsort -integer -index 0 [lsort -integer -index 1 $anchors]] {
    lappend groups [format "spare_%s_%02d" $unit $index] $unit $anchor
    incr index
  }
}

# old placement
set held {}
foreach inst [$block getInsts] {
  lappend held $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]
}

# groups
# every input of a group, the flop's clock, reset and scan pins included,
# is held low by the group's own tielo. The outputs and the tiehi are left
# open for later changes.
set spares {}
foreach {prefix unit anchor} $groups {
  lassign $anchor x y
  set low [odb::dbNet_create $block ${prefix}_low]
  set members {}
  foreach {role name} $mix {
    set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$role]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend members $inst
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  [[$block findInst ${prefix}_tielo] findITerm L_LO] connect $low
  lappend spares $prefix $unit $members
}

# legal places
# every old instance is locked while the new cells are legalized, so that
# only the spare cells move, and gets its own status back after.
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
  error "spares: [llength $moved] old instances moved, such as [lindex $moved 0]"
}
check_placement -verbose

# dont touch
# the flop is left free, because the clock tree builder stops at a flop
# that it may not touch. In a full layout the tie nets are held too, since
# the repair steps that follow would buffer them for their fanout, and a
# spare input behind a buffer no longer shows as free.
foreach {prefix unit members} $spares {
  foreach inst $members {
    if {[$inst getName] ne "${prefix}_flop"} {
      $inst setDoNotTouch 1
    }
  }
  if {$::env(SPARE_FULL_LAYOUT)} {
    [$block findNet ${prefix}_low] setDoNotTouch 1
  }
}

# supplies
global_connect
set floating {}
foreach {prefix unit members} $spares {
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
if {[llength $floating]} {
  error "spares: [llength $floating] supply pins are unconnected, such as [lindex $floating 0]"
}

# reach
# distances run along x plus y, as the wires do. Each cell of a unit is
# served by the nearest group of that unit.
set table {}
set reach_of_unit [dict create]
foreach {unit - -} $units {
  set unit_groups {}
  foreach {prefix owner members} $spares {
    if {$owner ne $unit} {
      continue
    }
    set xs {}
    set ys {}
    foreach inst $members {
      set box [$inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
    lappend unit_groups [list $prefix [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] [llength $members]]
  }
  set served [lrepeat [llength $unit_groups] 0]
  set farthest [lrepeat [llength $unit_groups] 0.0]
  set distances {}
  foreach point [dict get $cells $unit] {
    lassign $point x y
    set best 0
    set best_distance Inf
    set index 0
    foreach entry $unit_groups {
      set d [expr {abs($x - [lindex $entry 1]) + abs($y - [lindex $entry 2])}]
      if {$d < $best_distance} {
        set best_distance $d
        set best $index
      }
      incr index
    }
    lappend distances $best_distance
    lset served $best [expr {[lindex $served $best] + 1}]
    lset farthest $best [expr {max([lindex $farthest $best], $best_distance)}]
  }
  set index 0
  foreach entry $unit_groups {
    lassign $entry prefix x y count
    lappend table [format "%-16s %-8s %9.2f %9.2f %5d %6d %8.1f" $prefix $unit [expr {$x / $dbu}] \
      [expr {$y / $dbu}] $count [lindex $served $index] [expr {[lindex $farthest $index] / $dbu}]]
    incr index
  }
  set distances [lsort -real $distances]
  dict set reach_of_unit $unit [list [expr {[lindex $distances end] / $dbu}] \
    [expr {[lindex $distances [expr {int(0.95 * [llength $distances])}]] / $dbu}]]
}

# report
set report [open $::env(RESULTS_DIR)/spare_groups.txt w]
puts $report [format "%-16s %-8s %9s %9s %5s %6s %8s" group unit x_um y_um cells served reach_um]
puts $report [join $table \n]
close $report
set spare_count [expr {[llength $spares] / 3 * $group_size}]
puts [format "spares: %d groups of %d cells, %d cells, %.2f%% of %d logic instances" \
  [expr {[llength $spares] / 3}] $group_size $spare_count [expr {100.0 * $spare_count / $instance_count}] \
  $instance_count]
foreach {unit - -} $units {
  lassign [dict get $reach_of_unit $unit] farthest typical
  puts [format "spares: %-8s %6d logic cells, %2d groups, farthest cell %.1f um from its group, 95%% within %.1f um" \
    $unit [llength [dict get $cells $unit]] [dict get $shares $unit] $farthest $typical]
}
