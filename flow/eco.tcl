set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# start cells
# every cell of the release layout but the fill keeps its place; the check
# at the end compares each one's location and orientation with these.
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set ::start_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    dict set ::start_cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  }
}
puts "eco: [dict size $::start_cells] start cells"

# new cells go only where fill stood
remove_fillers

# legalization of new cells alone
# every other cell is locked around the detailed placement and gets its
# status back after it
proc place_new_cells {cells} {
  set free [dict create]
  foreach inst $cells {
    dict set free [$inst getName] 1
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $free [$inst getName]]} {
      lappend held $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set targets [lmap inst $cells {list $inst {*}[$inst getLocation]}]
  detailed_placement
  foreach {inst status} $held {
    $inst setPlacementStatus $status
  }
  set farthest 0
  set report [open $::env(RESULTS_DIR)/eco_placement.txt a]
  foreach target $targets {
    lassign $target inst x y
    lassign [$inst getLocation] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    set farthest [expr {max($farthest, $distance)}]
    puts $report [format "%-48s %-18s %9.2f %9.2f %7.2f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$px / 1000.0}] [expr {$py / 1000.0}] [expr {$distance / 1000.0}]]
  }
  close $report
  puts "eco: [llength $cells] new cells placed, at most [expr {$farthest / 1000.0}] um from their targets"
}

# wires of the touched nets are taken out, so that the router draws them
# anew from their pins; all other wires are loaded as they stand
proc clear_wires {nets} {
  set count 0
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

proc new_cells_nets {cells} {
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}

proc route_touched {nets label} {
  global_route -start_incremental
  set cleared [clear_wires $nets]
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_$label.rpt
  detailed_route -output_drc $::env(RESULTS_DIR)/drc_$label.rpt -verbose 1
  puts "eco: $label routed [llength [lsort -unique $nets]] touched nets, $cleared of them with old wires"
}

# extracted timing of the routed layout, at both corners
proc extract {label} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(RESULTS_DIR)/eco_$label.spef
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# cells added since a list of names was taken
proc names {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set found [$inst getName] 1
  }
  return $found
}

proc added_since {before} {
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

# the STA's name of a database instance, without the escapes
proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# spare groups, then the patch
set before [names]
apply {{script} {source $script}} [file join [file dirname [info script]] spares.tcl]
set spare_cells [added_since $before]
apply {{script} {source $script}} $::env(ECO_PATCH)
set patch_cells $::eco_cells
place_new_cells $patch_cells
foreach inst $patch_cells {
  set_dont_touch [get_cells [sta_name $inst]]
}
route_touched [concat $::eco_nets [new_cells_nets $spare_cells]] patch

# touched endpoints
# the registers whose next state the patch changed, and the one it added
set touched_pins [lmap inst $::eco_endpoints {get_pins "[sta_name $inst]/D"}]

proc report_touched {pins label} {
  set report [open $::env(RESULTS_DIR)/touched_$label.txt w]
  foreach corner {slow fast} {
    foreach side {max min} {
      foreach pin $pins {
        set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
        puts $report [format "%-5s %-4s %8.3f %s" $corner $side [get_property $path slack] [get_full_name $pin]]
      }
    }
  }
  close $report
}

extract patch
report_touched $touched_pins patch

# hold repair of the touched paths
# the touched endpoints keep 0.05 ns in hand beyond the 0.05 ns of the
# constraints, like the rest of the layout after its routing, and every
# other endpoint is left as it is, since it met hold in release 1.1 on
# these parasitics.
set before [names]
set clock_pins [lmap inst $::eco_endpoints {get_pins "[sta_name $inst]/CLK"}]
set_clock_uncertainty -hold 0.10 $clock_pins
repair_timing -hold -hold_margin 0 -skip_cell_moves -match_cell_footprint -skip_size_down
unset_clock_uncertainty -hold $clock_pins
set repair_cells [added_since $before]
puts "eco: hold repair added [llength $repair_cells] cells"
if {[llength $repair_cells]} {
  place_new_cells $repair_cells
  route_touched [new_cells_nets $repair_cells] repair
  extract repair
}
report_touched $touched_pins final

# fill, supplies and antennas
filler_placement $fill_masters
global_connect
check_placement -verbose
set violations [check_antennas]
if {$violations} {
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_route -output_drc $::env(RESULTS_DIR)/drc_antenna.rpt -verbose 1
  filler_placement $fill_masters
  global_connect
}

# start cells in place
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::start_cells $name]} {
    if {[dict get $::start_cells $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      lappend moved $name
    }
    dict unset ::start_cells $name
  }
}
if {[llength $moved] || [dict size $::start_cells]} {
  error "eco: [llength $moved] start cells moved ([lrange $moved 0 4]), [dict size $::start_cells] removed"
}
puts "eco: every start cell in place; [llength $spare_cells] spare cells, [llength $patch_cells] patch cells, [llength $repair_cells] repair cells added"
