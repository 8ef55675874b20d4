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

# the register file's mean arrival of ctl_clk, from the clock pin
set clock [get_clocks ctl_clk]
set origin [get_property [get_ports ctl_clk] arrival_max_rise]
set regs_arrivals {}
foreach pin [all_registers -clock $clock -clock_pins] {
  if {[string match u_regs.* [get_full_name $pin]]} {
    lappend regs_arrivals [expr {[get_property $pin arrival_max_rise] - $origin}]
  }
}
set mean [expr {[tcl::mathop::+ {*}$regs_arrivals] / [llength $regs_arrivals]}]
set core_registers [all_registers -clock [get_clocks clk] -data_pins]
puts [format "corner %s, register file ctl_clk mean arrival %.3f ns over %d registers" \
  $::env(TIMING_CORNER) $mean [llength $regs_arrivals]]

# each leaf that the change gave a sink: every sink's slew and arrival,
# the worst setup of the paths that the sink's register launches, all and
# into clk registers, and the worst hold at its data pin
set faults {}
set leaves [open $::env(LEAF_FILE)]
while {[gets $leaves name] >= 0} {
  set net [get_nets $name]
  set sinks [get_pins -of_objects $net -filter "direction == input"]
  puts [format "leaf %s, %d sinks" $name [llength $sinks]]
  puts [format "%-44s %8s %8s %8s %9s %8s" sink "slew ns" "arr ns" "to mean" "setup ns" "hold ns"]
  set slowest 0.0
  foreach pin $sinks {
    set cell [get_property $pin instance]
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    set slowest [expr {max($slowest, $slew)}]
    set arrival [expr {[get_property $pin arrival_max_rise] - $origin}]
    set launch [worst max -from $pin]
    set crossing [worst max -from $pin -to $core_registers]
    set data [get_pins -quiet -of_objects $cell -filter "name == D"]
    set hold [expr {$data eq "" ? "none" : [worst min -to $data]}]
    puts [format "%-44s %8.3f %8.3f %+8.3f %9s %8s  crossing setup %s" [get_full_name $cell] $slew $arrival \
      [expr {$arrival - $mean}] $launch $hold $crossing]
    foreach slack [list $launch $hold $crossing] {
      if {$slack ne "untimed" && $slack ne "none" && $slack < 0} {
        lappend faults "[get_full_name $cell] $slack"
      }
    }
  }
  puts [format "leaf %s slowest edge %.3f ns" $name $slowest]
}
close $leaves

if {[llength $faults]} {
  puts "FAIL [llength $faults] slacks below 0: [lrange $faults 0 4]"
  exit 1
}
puts "PASS every sink of the changed leaves meets setup and hold at the $::env(TIMING_CORNER) corner"
