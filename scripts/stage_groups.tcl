foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)

# clock tree
# a placed database may not hold the tree yet. The tree is taken as built
# once the register clock pins hang on many buffer outputs, where before it
# they share the clock input buffers.
set clock_buffers {}
foreach pin [all_registers -clock_pins] {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
    if {[get_property [get_lib_cells -of_objects [get_property $driver instance]] is_buffer]} {
      lappend clock_buffers [get_full_name $driver]
    }
  }
}
set ::clock_tree_built [expr {[llength [lsort -unique $clock_buffers]] > 16}]

# parasitics and constraints
# the constraints take the port delays from a register's clock arrival, so
# the parasitics go in ahead of them and again after them. Without
# SPEF_FILE the database is timed as placed.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  set stage routed
  set parasitics [list read_spef $::env(SPEF_FILE)]
} else {
  set stage placed
  source $::env(PLATFORM_DIR)/setRC.tcl
  set parasitics {estimate_parasitics -placement}
}
{*}$parasitics
read_sdc $::env(SDC_FILE)
{*}$parasitics

set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set libraries [lmap library [get_libs *] {get_name $library}]
puts "datapath stage groups, [file tail $::env(SDC_FILE)], $stage database, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
puts "libraries: [join $libraries {, }]"
set failures {}

# endpoints
# the chains stay stitched in the functional mode, so the SCD input of every
# scan flop ends a path from the flop before it in its chain. These pins and
# the ports are left out, since no group is meant to hold a chain.
set functional_ends [dict create]
foreach pin [sta::endpoints] {
  if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} {
    continue
  }
  if {[get_property $pin lib_pin_name] eq "SCD"} {
    continue
  }
  dict set functional_ends [get_full_name $pin] $pin
}

# pins of a group
# the start of a path is the clock pin of a register or SRAM and its end an
# input in the endpoints above. Every pattern must give pins, since a
# missing list would leave the path search unbounded. kind sram takes the
# macros alone, registers the rest.
proc group_pins {kind patterns side} {
  set pins {}
  set cells 0
  foreach pattern $patterns {
    set found 0
    foreach cell [get_cells -quiet $pattern] {
      if {[get_property $cell is_memory] != ($kind eq "sram")} {
        continue
      }
      set taken 0
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {$side eq "start" ? [get_property $pin is_register_clock] : [dict exists $::functional_ends [get_full_name $pin]]} {
          lappend pins $pin
          set taken 1
        }
      }
      incr cells $taken
      incr found $taken
    }
    if {!$found} {
      lappend ::failures "no $kind $pattern at the $side"
    }
  }
  return [list $cells $pins]
}

# groups
# the stages of the store and gather are split into the data of each
# multiplexer and its select, so that a slow select does not hide the data
# path that crosses the store.
set groups {
  "store read" "512x64 SRAM clock to the read capture at DOUT"
    {sram {u_store.u_f*_p*.u_macro}} {registers {u_store.capture_f*_p*}}
  "pixel select" "captured words to the pixel registers"
    {registers {u_store.capture_f*_p*}} {registers {u_store.pixel_f*_p*}}
  "pixel position" "select of the pixel select"
    {registers {u_store.select_final*}} {registers {u_store.pixel_f*_p*}}
  "frame select" "pixel registers of both frames to the store outputs"
    {registers {u_store.pixel_f*_p*}} {registers {u_store.rd_pix*}}
  "frame bit" "select of the frame select"
    {registers {u_store.read_frame*}} {registers {u_store.rd_pix*}}
  "bank swap" "store outputs to the neighbour registers"
    {registers {u_store.rd_pix*}} {registers {u_gather.nb_pix*}}
  "swap flags" "parity and outside flags of the bank swap"
    {registers {u_gather.parity_line* u_gather.outside_line*}} {registers {u_gather.nb_pix*}}
  "accumulator requests" "correlator registers to the accumulator SRAM inputs"
    {registers {u_corr.*}} {sram {u_accum.u_ang.u_macro u_accum.u_row.u_macro u_accum.u_col.u_macro}}
  "accumulator reads" "accumulator read captures to the correlator"
    {registers {u_accum.angle_capture* u_accum.row_capture* u_accum.column_capture*}} {registers {u_corr.*}}
  "accumulator source" "select of the accumulator read data"
    {registers {u_accum.data_source*}} {registers {u_corr.*}}
  "lanes" "every path into the MAC lanes"
    {any {}} {registers {u_corr.g_lane*}}
  "reference read" "reference SRAM clock to the read capture at DOUT"
    {sram {u_corr.u_ref_*.u_macro}} {registers {u_corr.angle_capture* u_corr.xy_capture*}}
  "reference onward" "reference read captures to every register they reach"
    {registers {u_corr.angle_capture* u_corr.xy_capture*}} {any {}}
}

proc side_text {side cells pins} {
  lassign $side kind patterns
  return "[join $patterns { }] ($cells $kind, [llength $pins] pins)"
}

# launch clock arrival
# the path's points begin at the register output, so the clock pin and its
# arrival come from the path's pins, which run backwards, and its report.
proc launch_arrival {end} {
  set start [get_property $end startpoint]
  set names [lmap pin [[$end path] pins] {get_full_name $pin}]
  set clock_pin [lindex $names [expr {[lsearch -exact $names [get_full_name $start]] + 1}]]
  with_output_to_variable text {
    report_checks -path_delay max -from $start -to [get_property $end endpoint] -digits 6
  }
  set launch {}
  set arrival {}
  foreach line [split $text \n] {
    if {$launch eq "" && [string first " $clock_pin (" $line] >= 0} {
      regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)} $line -> launch
    }
    if {$arrival eq ""} {
      regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival
    }
  }
  if {$launch eq "" || $arrival eq ""} {
    error "no launch clock at $clock_pin in the report of [get_full_name $start]"
  }
  return [list $launch $arrival]
}

# manhattan distance in um between two pins
proc location {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  set split [string last / $name]
  set iterm [[$block findInst [string range $name 0 $split-1]] findITerm [string range $name $split+1 end]]
  return [lrange [$iterm getAvgXY] 1 2]
}

proc distance {from to} {
  lassign [location $from] x0 y0
  lassign [location $to] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# data delay of a path, split into cells and nets
# the launch cell's clock to output counts as a cell delay. The buffers
# among the cells are also summed apart, since on a long wire they carry
# most of its delay.
proc data_delay {end} {
  lassign [launch_arrival $end] launch arrival
  set points [get_property $end points]
  set times [lmap point $points {get_property $point arrival}]
  if {abs([lindex $times end] - $arrival) > 0.001} {
    error "the report of [get_full_name [get_property $end endpoint]] shows another path"
  }
  set cells [expr {[lindex $times 0] - $launch}]
  set nets 0.0
  set buffers 0.0
  for {set index 1} {$index < [llength $points]} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    set delay [expr {[lindex $times $index] - [lindex $times $index-1]}]
    if {[get_property $pin direction] eq "input"} {
      set nets [expr {$nets + $delay}]
    } else {
      set cells [expr {$cells + $delay}]
      if {[get_property [get_lib_cells -of_objects [get_property $pin instance]] is_buffer]} {
        set buffers [expr {$buffers + $delay}]
      }
    }
  }
  return [list [expr {[lindex $times end] - $launch}] $cells $buffers $nets]
}

# contents
set queries {}
puts "\ngroup contents"
foreach {name purpose from to} $groups {
  set query {}
  set sides {}
  set complete 1
  foreach side [list $from $to] option {-from -to} {
    lassign $side kind patterns
    if {$kind eq "any"} {
      if {$option eq "-to"} {
        lappend sides "any end but the ports and scan inputs"
        lappend query -to [dict values $functional_ends]
      } else {
        lappend sides "any start"
      }
      continue
    }
    set count [llength $failures]
    lassign [group_pins $kind $patterns [expr {$option eq "-from" ? "start" : "end"}]] cells pins
    lappend sides [side_text $side $cells $pins]
    if {[llength $failures] > $count} {
      set complete 0
    }
    lappend query $option $pins
  }
  puts [format "%-20s %s" $name $purpose]
  puts [format "%-20s from %s" "" [lindex $sides 0]]
  puts [format "%-20s to %s" "" [lindex $sides 1]]
  dict set queries $name [expr {$complete ? $query : {}}]
}

# table
puts "\nworst setup path of each group, its length from start pin to end pin and its data delay"
puts [format "%-20s %9s %8s %9s %8s %8s %8s %8s %8s  %s" group "setup ns" failing endpoints "um" "data ns" "cell ns" "buffers" "net ns" "worst path"]
foreach {name purpose from to} $groups {
  set query [dict get $queries $name]
  if {![llength $query]} {
    puts [format "%-20s %s" $name "not searched"]
    continue
  }
  set slacks [dict create]
  set worst {}
  foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1 {*}$query] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    set pin [get_full_name [get_property $end endpoint]]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    lappend failures "$name has no path"
    puts [format "%-20s %s" $name "no path"]
    continue
  }
  set failing 0
  foreach slack [dict values $slacks] {
    if {$slack < 0} {
      incr failing
    }
  }
  set start [get_property $worst startpoint]
  set endpoint [get_property $worst endpoint]
  if {[catch {data_delay $worst} delays]} {
    lappend failures $delays
    set delays {{} {} {} {}}
    set length {}
  } else {
    set delays [lmap value $delays {format %.3f $value}]
    set length [format %.1f [distance $start $endpoint]]
  }
  puts [format "%-20s %9.3f %8d %9d %8s %8s %8s %8s %8s  %s to %s" $name [get_property $worst slack] $failing \
    [dict size $slacks] $length {*}$delays [get_full_name $start] [get_full_name $endpoint]]
}

if {[llength $failures]} {
  puts "FAIL: [join $failures {, }]"
  exit 1
}
puts PASS
