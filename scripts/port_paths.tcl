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
# the port delays count from a register's clock arrival, so the parasitics
# go in ahead of the constraints and again after them, as for sign-off.
# Without SPEF_FILE the database is timed as placed.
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

puts "port paths, func mode, $::env(TIMING_CORNER), $stage database, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
set failures {}

# mean clock arrival
# the port delays count from the register of clk nearest the mean arrival
# over its rising-edge registers. SRAMs and cells with a clock output, such
# as clock gates, are left out, and each register is taken midway between
# its early and late arrival. The constraints' own figure must agree.
# Before the tree every register is at the ideal edge, where the pin
# properties would give the arrival along the unbuffered clock net.
proc midpoint {pin} {
  if {!$::clock_tree_built} {
    return 0.0
  }
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
}

set clock [get_clocks clk]
set arrivals [dict create]
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_memory]} {
    continue
  }
  set clock_out 0
  foreach out [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $out clocks]]} {
      set clock_out 1
    }
  }
  if {!$clock_out} {
    dict set arrivals [get_full_name $pin] [midpoint $pin]
  }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
if {[info commands mean_clock_arrival] eq ""} {
  lappend failures "the constraints give no mean clock arrival"
  set constraints_mean {}
} else {
  set constraints_mean [mean_clock_arrival clk]
  if {abs($constraints_mean - $mean) > 0.001} {
    lappend failures [format "mean arrival %.4f ns against %.4f ns in the constraints" $mean $constraints_mean]
  }
}
puts [format "mean arrival of clk %.3f ns over %d registers (%s ns in the constraints)" \
  $mean [dict size $arrivals] [expr {$constraints_mean eq "" ? "none" : [format %.3f $constraints_mean]}]]

# clock pin of a register and its arrival against the mean, midway
# between early and late
proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[llength [get_property $pin clocks]]} {
      return $pin
    }
  }
  error "[get_full_name $cell] has no clock"
}

proc clock_offset {cell} {
  return [expr {[midpoint [clock_pin $cell]] - $::mean}]
}

# manhattan distance in um between two pins or ports
proc location {pin} {
  set block [ord::get_db_block]
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  set split [string last / $name]
  set iterm [[$block findInst [string range $name 0 $split-1]] findITerm [string range $name $split+1 end]]
  return [lrange [$iterm getAvgXY] 1 2]
}

proc distance {from to} {
  lassign [location $from] x0 y0
  lassign [location $to] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# breakdown of one path
# the terms are read from the timed path and the report of the same path,
# and must add up to its slack. Cell delays are split into the buffers next
# to the ports, the launch register's clock-to-output, logic gates and the
# buffers between.
proc breakdown {title end} {
  set start [get_property $end startpoint]
  set endpoint [get_property $end endpoint]
  set points [get_property $end points]
  set pins [lmap point $points {get_property $point pin}]
  set times [lmap point $points {get_property $point arrival}]
  set slack [get_property $end slack]
  with_output_to_variable text {report_checks -path_delay max -from $start -to $endpoint -digits 6}
  if {![regexp -line {^\s*(-?[0-9.]+)\s+\S+\s+clock uncertainty$} $text -> uncertainty]} {
    error "no clock uncertainty in the report of $title"
  }
  set terms {}
  set notes {}

  # launch
  if {[get_property $start is_port]} {
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S\s+input external delay$} $text -> external at]} {
      error "no input external delay in the report of $title"
    }
    lappend terms "launch clock at the reference register" [expr {0.0 - ($at - $external)}]
    lappend terms "external delay" [expr {0.0 - $external}]
    lappend terms "driving cell" [expr {$at - [lindex $times 0]}]
  } else {
    set cell [get_property $start instance]
    set clock_name [get_full_name [clock_pin $cell]]
    set launch {}
    foreach line [split $text \n] {
      if {[string first " $clock_name (" $line] >= 0 && [regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)} $line -> launch]} {
        break
      }
    }
    if {$launch eq ""} {
      error "no launch clock at $clock_name in the report of $title"
    }
    lappend terms "launch clock at the register" [expr {0.0 - $launch}]
    lappend terms "clock to output" [expr {$launch - [lindex $times 0]}]
    lappend notes [format "launch register %s, clock %+.3f ns against the mean" [get_full_name $cell] [clock_offset $cell]]
  }

  # data path
  set wires 0.0
  set nets 0
  set logic 0.0
  set gates 0
  set buffered 0.0
  set buffers 0
  set port_buffer {}
  set last [expr {[llength $pins] - 1}]
  for {set index 1} {$index <= $last} {incr index} {
    set pin [lindex $pins $index]
    set delay [expr {[lindex $times $index] - [lindex $times [expr {$index - 1}]]}]
    if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
      set wires [expr {$wires + $delay}]
      incr nets
      continue
    }
    set cell [get_property $pin instance]
    set buffer [get_property [get_lib_cells -of_objects $cell] is_buffer]
    if {$buffer && (($index == 2 && [get_property [lindex $pins 0] is_port]) || ($index == $last - 1 && [get_property $endpoint is_port]))} {
      lappend port_buffer [get_full_name $cell] [get_property $cell ref_name] $delay
      continue
    }
    if {$buffer} {
      set buffered [expr {$buffered + $delay}]
      incr buffers
    } else {
      set logic [expr {$logic + $delay}]
      incr gates
    }
  }
  foreach {name type delay} $port_buffer {
    lappend terms "port buffer $name ($type)" [expr {0.0 - $delay}]
  }
  lappend terms "wires ($nets nets)" [expr {0.0 - $wires}]
  lappend terms "logic gates ($gates)" [expr {0.0 - $logic}]
  lappend terms "buffers ($buffers)" [expr {0.0 - $buffered}]
  if {![llength $port_buffer]} {
    lappend notes "no buffer next to the port"
  }

  # capture
  set capture [expr {([$end target_clk_arrival] - [$end target_clk_time]) * 1e9}]
  set margin [expr {[$end margin] * 1e9}]
  if {[get_property $endpoint is_port]} {
    lappend terms "output external delay" [expr {0.0 - $margin}]
    lappend terms "capture clock at the reference register" $capture
  } else {
    set cell [get_property $endpoint instance]
    lappend terms "setup" [expr {0.0 - $margin}]
    lappend terms "capture clock at the register" $capture
    lappend notes [format "capture register %s, clock %+.3f ns against the mean" [get_full_name $cell] [clock_offset $cell]]
  }
  lappend terms "clock period" [expr {[$end target_clk_time] * 1e9}]
  lappend terms "uncertainty" $uncertainty
  lappend terms "reconvergence pessimism" [expr {[$end crpr] * 1e9}]
  lappend notes [format "%s to %s, %.1f um" [get_full_name $start] [get_full_name $endpoint] [distance $start $endpoint]]

  puts "\n$title: [get_full_name $start] to [get_full_name $endpoint]"
  set total 0.0
  foreach {term value} $terms {
    puts [format "  %-58s %8.3f" $term $value]
    set total [expr {$total + $value}]
  }
  puts [format "  %-58s %8.3f" slack $slack]
  foreach note $notes {
    puts "  $note"
  }
  if {abs($total - $slack) > 0.002} {
    error [format "the terms of %s add up to %.3f ns, not %.3f ns" $title $total $slack]
  }
  return $slack
}

# ports of a section
# a name that matches nothing fails the section, since an empty list would
# leave the path search unbounded.
proc section_ports {names} {
  set ports {}
  foreach name $names {
    set found [get_ports -quiet $name]
    if {![llength $found]} {
      lappend ::failures "no port $name"
    }
    lappend ports {*}$found
  }
  return $ports
}

# stream inputs
# the worst path to each endpoint of the stream inputs, worst first. The
# register path and the path to an output port, if there is one, are broken
# down apart, since only the first has a register at its end.
set stream_in [section_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set stream_ends {}
if {[llength $stream_in]} {
  set stream_ends [find_timing_paths -path_delay max -from $stream_in -sort_by_slack \
    -endpoint_path_count 1 -group_path_count 100000 -unique_paths_to_endpoint]
}
set slacks {}
foreach {title port_end} {"worst stream input path to a register" 0 "worst stream input path to an output" 1} {
  set found {}
  foreach end $stream_ends {
    if {[get_property [get_property $end endpoint] is_port] == $port_end} {
      set found $end
      break
    }
  }
  if {$found eq ""} {
    if {!$port_end} {
      lappend failures "no stream input register"
    }
  } elseif {[catch {breakdown $title $found} slack]} {
    lappend failures $slack
    lappend slacks {}
  } else {
    lappend slacks $slack
  }
}

# result outputs
set result_out [section_ports {res_data[*] res_valid irq}]
set result_ends {}
if {[llength $result_out]} {
  set result_ends [find_timing_paths -path_delay max -to $result_out -sort_by_slack -group_path_count 1]
}
set result {}
if {![llength $result_ends]} {
  lappend failures "no result output path"
} elseif {[catch {breakdown "worst result output path" [lindex $result_ends 0]} result]} {
  lappend failures $result
  set result {}
}

# stream input registers
# each register that a stream input reaches first is listed once, with the
# input of its worst path, earliest clock first.
set rows {}
foreach end $stream_ends {
  set pin [get_property $end endpoint]
  if {![get_property $pin is_port]} {
    set port [get_property $end startpoint]
    lappend rows [list [get_full_name $pin] [get_full_name $port] [clock_offset [get_property $pin instance]] \
      [distance $port $pin] [get_property $end slack]]
  }
}
set early 0
puts "\nstream input registers"
puts [format "  %-44s %-18s %12s %8s %9s" register input "clock ns" "um" "setup ns"]
foreach row [lsort -real -index 2 $rows] {
  lassign $row name port offset length slack
  if {$offset < -0.0005} {
    incr early
  }
  puts [format "  %-44s %-18s %+12.3f %8.1f %9.3f" $name $port $offset $length $slack]
}
puts "  [llength $rows] registers, $early clocked before the mean"

# summary
set stream {}
if {[llength $slacks] && "" ni $slacks} {
  set stream [tcl::mathfunc::min {*}$slacks]
}
puts ""
set figures [lmap slack [list $stream $result] {
  if {$slack eq ""} {
    string cat unknown
  } else {
    format %.3f $slack
  }
}]
puts [format "stream input setup %s ns, result output setup %s ns" {*}$figures]
foreach slack [list $stream $result] title {"stream input" "result output"} {
  if {$slack ne "" && $slack < 0} {
    lappend failures "$title setup fails"
  }
}
if {[llength $failures]} {
  puts "FAIL: [join $failures {, }]"
  exit 1
}
puts PASS
