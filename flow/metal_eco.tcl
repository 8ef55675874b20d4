set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]

set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1

# start cells
# every cell, fill included, must keep its master, place and orientation
set ::start_cells [dict create]
foreach inst [$block getInsts] {
  dict set ::start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: [dict size $::start_cells] start cells"

# the patch rewires spare cells and the logic they join
apply {{script} {source $script}} $::env(ECO_PATCH)

# routing of the touched nets
# their wires are taken out, so that the router draws them anew from their
# pins; every other wire is loaded as it stands
global_route -start_incremental
set cleared 0
foreach net $::eco_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
detailed_route -output_drc $::env(RESULTS_DIR)/drc_patch.rpt -verbose 1
puts "eco: routed [llength $::eco_nets] touched nets, $cleared of them with old wires"

# extracted timing at both corners
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(RESULTS_DIR)/eco_patch.spef
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

proc sta_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# the registers whose next state or scan input the change touched; one
# without a timed path stops the stage
set report [open $::env(RESULTS_DIR)/touched.txt w]
set untimed {}
foreach corner {slow fast} {
  foreach side {max min} {
    foreach pin [concat [lmap inst [lsort -unique $::eco_endpoints] {get_pins "[sta_name $inst]/D"}] \
        [lmap inst [lsort -unique $::eco_scan_endpoints] {get_pins "[sta_name $inst]/SCD"}]] {
      set path [lindex [find_timing_paths -to $pin -path_delay $side -corner $corner] 0]
      if {$path eq ""} {
        lappend untimed "$corner $side [get_full_name $pin]"
        continue
      }
      puts $report [format "%-5s %-4s %8.3f %s" $corner $side [get_property $path slack] [get_full_name $pin]]
    }
  }
}
close $report
if {[llength $untimed]} {
  error "eco: [llength $untimed] untimed endpoints ([lrange $untimed 0 3])"
}
puts "eco: worst setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns,\
  hold [format %.3f [expr {[sta::worst_slack_cmd min] * 1e9}]] ns over both corners"

# antennas
# no diode can be added, so a violation stops the stage
set violations [check_antennas]
if {$violations} {
  error "eco: $violations antenna violations"
}

# start cells unchanged
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $::start_cells $name]} {
    lappend changed "$name added"
    continue
  }
  if {[dict get $::start_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed "$name changed"
  }
  dict unset ::start_cells $name
}
foreach name [dict keys $::start_cells] {
  lappend changed "$name removed"
}
if {[llength $changed]} {
  error "eco: [llength $changed] cells added, removed, moved or resized ([lrange $changed 0 4])"
}
puts "eco: every cell as it was, [llength $::eco_used] spare cells put to use"
