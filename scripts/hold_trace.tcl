# hold cells and their paths, one line each: the worst hold path through the
# cell's output, as scripts/hold_cells.tcl takes it, with its group, start
# and end, the clock arrival at the launch and capture clock pins, the slack
# and the delay of all hold cells on that path, so that the slack less that
# delay estimates the path's hold before repair. Inputs as for
# hold_cells.tcl, and HOLD_TRACE for the output file.
foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
# sign-off's parasitics, or with HOLD_PARASITICS the estimates that the
# clock tree step's repair (placement) and the route step's (global_routing,
# with the route step's layers) timed the layout on
if {[info exists ::env(HOLD_PARASITICS)] && $::env(HOLD_PARASITICS) ne "spef"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {$::env(HOLD_PARASITICS) eq "global_routing"} {
    set_routing_layers -signal Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.5
    set_global_routing_layer_adjustment Metal3 0.35
    set_global_routing_layer_adjustment Metal4-Metal5 0.1
    global_route -allow_congestion
  }
  set parasitics [list estimate_parasitics -$::env(HOLD_PARASITICS)]
} else {
  set parasitics [list read_spef $::env(SPEF_FILE)]
}
{*}$parasitics
read_sdc $::env(SDC_FILE)
{*}$parasitics
set_operating_conditions -analysis_type on_chip_variation

# the groups of scripts/hold_cells.tcl
proc port_class {port} {
  switch -glob -- [get_full_name $port] {
    s_axil_* { return "control port" }
    s_axis_tready - res_data* - res_valid - irq { return "stream and result outputs" }
    s_axis_* { return "stream inputs" }
    res_ready { return "result ready" }
    scan_* { return "scan ports" }
  }
  return "other ports"
}
proc path_group {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $start is_port]} { return [port_class $start] }
  if {[get_property $end is_port]} { return [port_class $end] }
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch eq "" || $capture eq ""} { return unclocked }
  set launch [get_name $launch]
  set capture [get_name $capture]
  if {$launch ne $capture} { return "$launch to $capture" }
  if {[get_property [get_property $end instance] is_memory]} { return "SRAM inputs $capture" }
  return "inside $capture"
}
# clock arrival at a register's clock pin, early and late
proc clock_arrival {pin} {
  if {$pin eq "" || [get_property $pin is_port]} { return {- -} }
  set inst [get_property $pin instance]
  if {![get_property $pin is_register_clock]} {
    set pin [lindex [get_pins -quiet -of_objects $inst -filter "is_register_clock"] 0]
    if {$pin eq ""} { return {- -} }
  }
  return [list [format %.4f [get_property $pin arrival_min_rise]] [format %.4f [get_property $pin arrival_max_rise]]]
}

# clock-tree cells between a register's clock pin and the clock port, from
# the database's nets, a clock gate counted as one
proc clock_levels {pin} {
  if {$pin eq "" || [get_property $pin is_port]} { return - }
  if {![get_property $pin is_register_clock]} {
    set pin [lindex [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_register_clock"] 0]
    if {$pin eq ""} { return - }
  }
  set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
  set levels 0
  while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq "NULL"} { break }
    incr levels
    set inst [$driver getInst]
    set input [expr {[string match *slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$inst findITerm $input]
  }
  return $levels
}

# one line of a path: its group, ends, clock arrivals, slack and hold cells
proc path_line {path name} {
  set count 0
  set delay 0.0
  set own 0.0
  set previous 0.0
  foreach point [get_property $path points] {
    set arrival [get_property $point arrival]
    if {[regexp {^(hold[0-9]+)/X$} [get_full_name [get_property $point pin]] -> cell]} {
      # the cell's delay from its input to its output
      incr count
      set delay [expr {$delay + $arrival - $previous}]
      if {$cell eq $name} { set own [expr {$arrival - $previous}] }
    }
    set previous $arrival
  }
  return [join [list $name [path_group $path] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] {*}[clock_arrival [get_property $path startpoint]] \
    {*}[clock_arrival [get_property $path endpoint_clock_pin]] [format %.4f [get_property $path arrival]] \
    [format %.4f [get_property $path required]] [format %.4f [get_property $path slack]] $count \
    [format %.4f $delay] [format %.4f $own] [clock_levels [get_property $path startpoint]] \
    [clock_levels [get_property $path endpoint_clock_pin]]] \t]
}
set header {group startpoint endpoint launch_early launch_late capture_early capture_late arrival required slack path_hold_cells path_hold_delay cell_delay launch_levels capture_levels}

# each hold cell, with the worst hold path through its output
set block [ord::get_db_block]
set out [open $::env(HOLD_TRACE) w]
puts $out [join [list cell {*}$header] \t]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [get_pins $name/[[$iterm getMTerm] getName]] }
  }
  set path [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1] 0]
  if {$path ne ""} { puts $out [path_line $path $name] }
}
close $out

# with HOLD_ENDPOINTS, the worst hold path to every endpoint too
if {[info exists ::env(HOLD_ENDPOINTS)]} {
  set out [open $::env(HOLD_ENDPOINTS) w]
  puts $out [join [list endpoint_name {*}$header] \t]
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1] {
    puts $out [path_line $path -]
  }
  close $out
}

# with HOLD_FROM_CLOCK and HOLD_PINS, the worst hold path from that clock to
# each of those pins, into HOLD_PINS_FILE
if {[info exists ::env(HOLD_PINS)]} {
  set out [open $::env(HOLD_PINS_FILE) w]
  puts $out [join [list endpoint_name {*}$header] \t]
  foreach pin [get_pins -quiet $::env(HOLD_PINS)] {
    set path [lindex [find_timing_paths -path_delay min -from [get_clocks $::env(HOLD_FROM_CLOCK)] -to $pin \
      -group_path_count 1] 0]
    if {$path ne ""} { puts $out [path_line $path -] }
  }
  close $out
}
puts "hold trace written to $::env(HOLD_TRACE)"
