foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# global route as the route stage starts it
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1
set report_file $::env(CONGESTION_REPORT)
file delete -force $report_file
utl::teeStringBegin
global_route -congestion_report_file $report_file -verbose
set messages [utl::teeStringEnd]

# the router names its tightest area and the share of the die over capacity;
# an overflowing edge is listed in the congestion report
puts "global route of $::env(LAYOUT_DB)"
set tightest [regexp -inline -line {Tightest area .*$} $messages]
if {$tightest eq ""} {
  puts "FAIL the router gave no tightest area"
  exit 1
}
puts [lindex $tightest 0]
if {![regexp {([\d.]+)% of the die is above 100%} [lindex $tightest 0] -> share]} {
  puts "FAIL unparsed line: [lindex $tightest 0]"
  exit 1
}
set edges 0
if {[file exists $report_file]} {
  set stream [open $report_file]
  foreach line [split [read $stream] \n] {
    if {[string trim $line] ne ""} {
      incr edges
    }
  }
  close $stream
}
puts [format "%.1f%% of the die over capacity, %d lines in the congestion report" $share $edges]
if {$share > 0.0 || $edges > 0} {
  puts "FAIL global route overflows"
  exit 1
}
puts PASS
