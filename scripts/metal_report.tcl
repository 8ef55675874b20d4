foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

proc worst {side args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $side] 0]
  if {$path eq ""} {
    return untimed
  }
  return [format %.3f [get_property $path slack]]
}

# registers whose next state or scan input the change touched
set faults {}
puts [format "%-8s %8s %8s  %s" corner setup hold "touched endpoint"]
set pins [open $::env(TOUCHED_PINS)]
while {[gets $pins name] >= 0} {
  set pin [get_pins $name]
  set slacks [list [worst max -to $pin] [worst min -to $pin]]
  puts [format "%-8s %8s %8s  %s" $::env(TIMING_CORNER) {*}$slacks $name]
  foreach slack $slacks {
    if {$slack eq "untimed" || $slack < 0} {
      lappend faults "$name $slack"
    }
  }
}
close $pins

# nets that the router moved without a change of pins, with their worst
# slack through the net and whether it lies within 0.1 ns of its limit
set table [open $::env(CHANGES_TABLE)]
gets $table
puts [format "%-8s %8s %8s  %s" corner setup hold "moved net"]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name change x0 y0 x1 y1
  if {$change ne "moved"} {
    continue
  }
  set net [get_nets [string map {\\ {}} $name]]
  set slacks [list [worst max -through $net] [worst min -through $net]]
  set near [expr {[lsearch -regexp $slacks {^-?0\.0\d\d$|^-}] >= 0 ? "within 0.1 ns" : "clear"}]
  puts [format "%-8s %8s %8s  %s at x %s-%s y %s-%s um, %s" $::env(TIMING_CORNER) {*}$slacks $name $x0 $x1 $y0 $y1 $near]
  foreach slack $slacks {
    if {$slack ne "untimed" && $slack < 0} {
      lappend faults "$name $slack"
    }
  }
}
close $table

if {[llength $faults]} {
  error "[llength $faults] touched endpoints or moved nets fail: [lrange $faults 0 4]"
}
puts "PASS every touched endpoint and moved net meets setup and hold at the $::env(TIMING_CORNER) corner"
