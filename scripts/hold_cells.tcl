foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1

# parasitics and constraints
# read twice around the constraints, as for sign-off, because the port
# delays count from a register's clock arrival
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  set parasitics [list read_spef $::env(SPEF_FILE)]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set parasitics {estimate_parasitics -placement}
}
{*}$parasitics
read_sdc $::env(SDC_FILE)
{*}$parasitics
set_operating_conditions -analysis_type on_chip_variation

# hold cells
# the repair names every cell it inserts for hold holdN, buffers and delay
# cells alike
set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    lappend cells $inst
  }
}
if {![llength $cells]} {
  puts "FAIL: no hold cell in $::env(LAYOUT_DB)"
  exit 1
}

# group of a path
# the names follow the path groups of the margins report, with the paths
# inside one clock apart from the crossings and the ports
proc port_class {port} {
  set name [get_full_name $port]
  switch -glob -- $name {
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
  if {[get_property $start is_port]} {
    return [port_class $start]
  }
  if {[get_property $end is_port]} {
    return [port_class $end]
  }
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  if {$launch eq "" || $capture eq ""} {
    return unclocked
  }
  set launch [get_name $launch]
  set capture [get_name $capture]
  if {$launch ne $capture} {
    return "$launch to $capture"
  }
  if {[get_property [get_property $end instance] is_memory]} {
    return "SRAM inputs $capture"
  }
  return "inside $capture"
}

# each cell goes to the group of the worst hold path through its output,
# and its delay is taken from that path
set count [dict create]
set delay [dict create]
set area [dict create]
set failures {}
set dbu [$block getDbUnitsPerMicron]
foreach inst $cells {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set paths [find_timing_paths -path_delay min -through $output -group_path_count 1]
  if {![llength $paths]} {
    lappend failures "no hold path through [$inst getName]"
    continue
  }
  set path [lindex $paths 0]
  set group [path_group $path]
  set cell_delay {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq [get_full_name $output]} {
      set cell_delay [expr {[get_property $point arrival] - $previous}]
    }
    set previous [get_property $point arrival]
  }
  if {$cell_delay eq ""} {
    lappend failures "[$inst getName] is not on its own path"
    continue
  }
  set master [$inst getMaster]
  dict incr count $group
  dict lappend delay $group $cell_delay
  dict lappend area $group [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# table
puts "hold cells by path group, $::env(TIMING_CORNER)"
puts [format "%-28s %6s %10s %10s" group cells "delay ns" "area um2"]
set total_count 0
set total_delay 0.0
set total_area 0.0
foreach group [lsort [dict keys $count]] {
  set group_delay [tcl::mathop::+ {*}[dict get $delay $group]]
  set group_area [tcl::mathop::+ {*}[dict get $area $group]]
  puts [format "%-28s %6d %10.2f %10.1f" $group [dict get $count $group] $group_delay $group_area]
  incr total_count [dict get $count $group]
  set total_delay [expr {$total_delay + $group_delay}]
  set total_area [expr {$total_area + $group_area}]
}
puts [format "%-28s %6d %10.2f %10.1f" total $total_count $total_delay $total_area]
if {[llength $failures]} {
  puts "FAIL: [llength $failures] cells unplaced in a group, such as [lindex $failures 0]"
  exit 1
}
puts PASS
