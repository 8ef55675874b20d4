foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# parasitics
# the platform's rules hold a single model, so every corner is extracted
# alike.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

# the figures describe the tree itself, so the derates of the timing
# checks are taken off.
unset_timing_derate

# sinks of the clock, clk unless CLOCK_NAME names another
# flops, latches and SRAMs are the registers of the clock, and the clock
# pin of every clock gate counts as a sink besides the registers behind it.
set name [expr {[info exists ::env(CLOCK_NAME)] ? $::env(CLOCK_NAME) : "clk"}]
set clock [get_clocks $name]
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
  lappend sinks $pin [expr {[get_property [get_property $pin instance] is_memory] ? "sram" : "register"}]
}
foreach gate [get_cells * -filter "is_clock_gate == 1"] {
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {$clock in [get_property $pin clocks]} {
      lappend sinks $pin gate
    }
  }
}

# registers that no clock reaches, as behind a cut in the tree
# spare flops have their clock pin on a tie cell and are counted apart
set unclocked {}
set tied {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} {
    continue
  }
  set drivers [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] == 1 && [get_property [get_property $drivers instance] ref_name] in {sg13g2_tielo sg13g2_tiehi}} {
    lappend tied [get_full_name $pin]
  } else {
    lappend unclocked [get_full_name $pin]
  }
}

# arrivals of the rising edge, from the clock pin
set origin [get_property [get_ports $name] arrival_max_rise]
set arrivals {}
set slowest_edge 0.0
foreach {pin kind} $sinks {
  lappend arrivals [list [expr {[get_property $pin arrival_max_rise] - $origin}] $kind [get_full_name $pin]]
  set slowest_edge [expr {max($slowest_edge, [get_property $pin slew_max_rise])}]
}
set arrivals [lsort -real -index 0 $arrivals]
lassign [lindex $arrivals 0] earliest - earliest_pin
lassign [lindex $arrivals end] latest - latest_pin
set insertion $latest
set skew [expr {$latest - $earliest}]

puts "clock $name at the $::env(CLOCK_CORNER) corner"
puts [format "%-10s %6s %10s %10s" sinks count "first ns" "last ns"]
foreach kind {register gate sram} {
  set times {}
  foreach row $arrivals {
    if {[lindex $row 1] eq $kind} {
      lappend times [lindex $row 0]
    }
  }
  if {[llength $times]} {
    puts [format "%-10s %6d %10.3f %10.3f" $kind [llength $times] [lindex $times 0] [lindex $times end]]
  }
}
puts [format "first %.3f ns at %s" $earliest $earliest_pin]
puts [format "last %.3f ns at %s" $latest $latest_pin]
puts [format "slowest edge at a sink %.3f ns" $slowest_edge]
puts [format "insertion_delay_ns %.3f (limit %.3f)" $insertion $::env(INSERTION_LIMIT_NS)]
puts [format "skew_ns %.3f (limit %.3f)" $skew $::env(SKEW_LIMIT_NS)]
puts "unclocked_registers [llength $unclocked] [lrange $unclocked 0 4]"
puts "tied_off_registers [llength $tied]"

# leaves named in the file CLOCK_LEAVES, such as those that an ECO gave a
# new sink, with their sinks' arrivals
if {[info exists ::env(CLOCK_LEAVES)] && [file exists $::env(CLOCK_LEAVES)]} {
  set leaves [open $::env(CLOCK_LEAVES)]
  while {[gets $leaves leaf] >= 0} {
    set net [get_nets -quiet $leaf]
    if {$net eq "" || $clock ni [get_property [lindex [get_pins -of_objects $net -filter "direction == output"] 0] clocks]} {
      continue
    }
    set times [lsort -real [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
      expr {[get_property $pin arrival_max_rise] - $origin}}]]
    puts [format "leaf %s sinks %d first %.3f last %.3f" $leaf [llength $times] [lindex $times 0] [lindex $times end]]
  }
  close $leaves
}

set misses {}
if {$insertion > $::env(INSERTION_LIMIT_NS)} {
  lappend misses "insertion delay"
}
if {$skew > $::env(SKEW_LIMIT_NS)} {
  lappend misses skew
}
if {[llength $unclocked]} {
  lappend misses "unclocked registers"
}
if {[llength $misses]} {
  puts "FAIL: [join $misses {, }]"
  exit 1
}
puts PASS
