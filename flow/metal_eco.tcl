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

# registers whose next state or scan input the change touched, for the
# timing report that follows the stage. The stage itself extracts nothing,
# since extraction drops the router's patches from the database.
set report [open $::env(RESULTS_DIR)/touched_pins.txt w]
foreach inst [lsort -unique $::eco_endpoints] {
  puts $report "[string map {\\ {}} [$inst getName]]/D"
}
foreach inst [lsort -unique $::eco_scan_endpoints] {
  puts $report "[string map {\\ {}} [$inst getName]]/SCD"
}
close $report

# clock leaves that gained a sink, for the clock report
set report [open $::env(RESULTS_DIR)/clock_leaves.txt w]
foreach inst [lsort -unique $::eco_endpoints] {
  if {[string match spare_* [$inst getName]]} {
    puts $report [[[$inst findITerm CLK] getNet] getName]
  }
}
close $report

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
