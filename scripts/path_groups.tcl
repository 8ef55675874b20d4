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
# go in ahead of the constraints. They are read again afterwards because the
# timer keeps the net models that served those arrivals, which the port
# loads set later would not reach. Without SPEF_FILE the database is timed
# as placed.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  set parasitics [list read_spef $::env(SPEF_FILE)]
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set parasitics {estimate_parasitics -placement}
}
{*}$parasitics
read_sdc $::env(SDC_FILE)
{*}$parasitics

# analysis conditions of the sign-off timing
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# endpoints and startpoints
# every endpoint falls in one class of ends and every startpoint in one class
# of starts. A class holds its pins and its clock, and a group is a set of
# pairs of these classes, so that no path can be counted twice.
proc region {pin} {
  set name [get_full_name [get_property $pin instance]]
  foreach {prefix region} {u_gather. gather u_store. gather u_corr. correlator} {
    if {[string match $prefix* $name]} {
      return $region
    }
  }
  return other
}

set start_pins [dict create]
set start_clock [dict create]
set end_pins [dict create]
set end_clock [dict create]
set started [dict create]
set failures {}
proc add_start {class clock pins} {
  foreach pin $pins {
    if {[dict exists $::started [get_full_name $pin]]} {
      lappend ::failures "[get_full_name $pin] starts paths of two classes"
    }
    dict set ::started [get_full_name $pin] 1
  }
  dict lappend ::start_pins $class {*}$pins
  dict set ::start_clock $class $clock
}
proc add_end {class clock pins} {
  dict lappend ::end_pins $class {*}$pins
  dict set ::end_clock $class $clock
}

# registers and SRAMs by clock
# the SRAM reads are told apart by macro size, since the 512x64 clock-to-
# output is the longest in the design.
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_memory]} {
      regexp {_([0-9]+x[0-9]+)_} [get_property $cell ref_name] -> size
      add_start "SRAM $size $name" $name [list $pin]
    } else {
      add_start "registers $name" $name [list $pin]
    }
  }
}

# endpoints inside the design
# each takes the clock at the other inputs of its cell, which covers
# registers, SRAMs, clock gates and the gates of gated clock checks. The
# reset bypass multiplexers end the bounded reset paths with no clock. Pins
# that end no timed path, such as antenna diodes and unused inputs, and the
# outputs of cells that drive nothing are passed over.
foreach pin [sta::endpoints] {
  if {[get_property $pin is_port] || [get_property $pin direction] eq "output"} {
    continue
  }
  if {[get_property $pin slack_max] eq "INF" && [get_property $pin slack_min] eq "INF"} {
    continue
  }
  set cell [get_property $pin instance]
  set clocks {}
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    foreach clock [get_property $input clocks] {
      lappend clocks [get_name $clock]
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    lappend failures "[get_full_name $pin] is captured by [llength $clocks] clocks"
    continue
  }
  if {![llength $clocks]} {
    set clocks none
  }
  if {[get_property $cell is_memory]} {
    add_end "SRAM $clocks" $clocks [list $pin]
  } else {
    add_end "[region $pin] $clocks" $clocks [list $pin]
  }
}

# ports
# the stream, result and control ports are classes of their own. Any other
# port (scan and reset pins) takes the clock of its port delay, or none.
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set result_ready [get_ports res_ready]
set stream_out [get_ports {s_axis_tready res_data[*] res_valid irq}]
add_start "stream inputs" {} $stream_in
add_start "result ready" {} $result_ready
add_end "stream outputs" {} $stream_out
set named [lmap port [concat $stream_in $result_ready $stream_out] {get_full_name $port}]
foreach port [get_ports s_axil_*] {
  lappend named [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    add_start "control inputs" {} [list $port]
  } else {
    add_end "control outputs" {} [list $port]
  }
}
proc port_clock {direction port} {
  set ends [find_timing_paths -path_delay min_max {*}[expr {$direction eq "input" ? "-from" : "-to"}] $port]
  set clock {}
  if {[llength $ends]} {
    set clock [get_property [lindex $ends 0] [expr {$direction eq "input" ? "startpoint_clock" : "endpoint_clock"}]]
  }
  if {$clock eq ""} {
    return none
  }
  return [get_name $clock]
}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $named && ![llength [get_property $port clocks]]} {
    set name [port_clock input $port]
    add_start "ports $name" $name [list $port]
  }
}
foreach port [all_outputs] {
  if {[get_full_name $port] ni $named} {
    set name [port_clock output $port]
    add_end "ports $name" $name [list $port]
  }
}

# group of a pair of classes
# the ports come first, then the crossings, whose budgets differ by
# direction because ctl_clk arrives up to 0.6 ns after clk, then the SRAMs
# and the regions of the core.
proc group {start end} {
  set launch [dict get $::start_clock $start]
  set capture [dict get $::end_clock $end]
  switch -- $start {
    "stream inputs" { return "stream inputs" }
    "result ready" { return "result ready" }
    "control inputs" { return "control port" }
  }
  switch -- $end {
    "control outputs" { return "control port" }
    "stream outputs" { return "stream and result outputs" }
  }
  if {$launch ne $capture && $launch ne "none" && $capture ne "none"} {
    return "$launch to $capture"
  }
  if {[string match "SRAM *" $end]} {
    return "SRAM inputs"
  }
  if {[regexp {^SRAM ([0-9x]+) } $start -> size]} {
    return "SRAM read $size"
  }
  switch -glob -- $end {
    "gather *" { return gather }
    "correlator *" { return correlator }
  }
  return rest
}

# path groups
# the shift mode is one group, since all of its paths run along the chains
# or through the ports at the scan clock. A query takes one class of starts
# to the ends of every class that falls in its group.
set sizes {}
foreach class [dict keys $start_clock] {
  if {[regexp {^SRAM ([0-9x]+) } $class -> size]} {
    lappend sizes $size
  }
}
set sizes [lsort -unique -decreasing $sizes]
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set crossings {}
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch ne $capture} {
      lappend crossings "$launch to $capture"
    }
  }
}
if {$::env(TIMING_MODE) eq "shift"} {
  set groups [dict create scan [list {}]]
} else {
  set groups [dict create]
  foreach name [concat {"SRAM inputs"} [lmap size $sizes {string cat "SRAM read " $size}] \
      {"stream inputs" "result ready" "stream and result outputs" "control port"} \
      $crossings {gather correlator rest}] {
    dict set groups $name {}
  }
  dict for {start pins} $start_pins {
    set ends [dict create]
    dict for {end end_list} $end_pins {
      dict lappend ends [group $start $end] {*}$end_list
    }
    dict for {name end_list} $ends {
      if {$start in {"stream inputs" "result ready" "control inputs"}} {
        set query [list -from $pins]
      } else {
        set query [list -from $pins -to $end_list]
      }
      dict lappend groups $name $query
    }
  }
}

# worst path of a group
# each query is one set of path options, and the worst over the queries is
# returned with its endpoint, or nothing where none finds a path.
proc worst {side queries} {
  set found {}
  foreach query $queries {
    foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$query] {
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        continue
      }
      if {![llength $found] || $slack < [lindex $found 0]} {
        set found [list $slack [get_full_name [get_property $end endpoint]]]
      }
    }
  }
  return $found
}

# table
# a group with no path says so, rather than showing a slack.
set corner $::env(TIMING_CORNER)
puts "slack by path group, $::env(TIMING_MODE) mode, $corner"
puts [format "%-26s %-16s %9s %9s  %s" group corner "setup ns" "hold ns" "worst setup endpoint, worst hold endpoint"]
set lowest [dict create max {} min {}]
dict for {group queries} $groups {
  set row {}
  foreach side {max min} {
    set found [worst $side $queries]
    if {![llength $found]} {
      set found {none -}
    } elseif {[dict get $lowest $side] eq "" || [lindex $found 0] < [dict get $lowest $side]} {
      dict set lowest $side [lindex $found 0]
    }
    lappend row {*}$found
  }
  lassign $row setup setup_end hold hold_end
  if {$setup eq "none" && $hold eq "none"} {
    puts [format "%-26s %-16s %s" $group $corner "no paths"]
    continue
  }
  foreach value {setup hold} {
    if {[string is double -strict [set $value]]} {
      set $value [format %.3f [set $value]]
    }
  }
  puts [format "%-26s %-16s %9s %9s  %s, %s" $group $corner $setup $hold $setup_end $hold_end]
}

# against the whole design and the sign-off report
# the groups must between them hold the worst path of the session. The
# session is held to the sign-off figure of its mode and corner where that
# figure is the worst of the whole sign-off, and elsewhere only printed.
# The match leaves out paths from an input port straight to an output port.
# Such a path takes both budgets from one register's clock pin, whose
# arrival the router's timer derates on the capture side while sign-off's
# takes one arrival at both ends, so it reads up to 0.17 ns lower here
# (s_axis_tlast to s_axis_tready). It is printed apart.
# SIGNOFF_REPORT=none reads a layout before sign-off, such as the placed
# database, where the groups are held to the design's worst alone.
set figures {}
set compared 1
if {[info exists ::env(SIGNOFF_REPORT)] && $::env(SIGNOFF_REPORT) eq "none"} {
  set compared 0
} elseif {![info exists ::env(SIGNOFF_REPORT)] || [catch {open $::env(SIGNOFF_REPORT)} report]} {
  lappend failures "no sign-off report to check against"
} else {
  set figures [read $report]
  close $report
}

proc worst_apart {side} {
  set through {}
  set other {}
  foreach end [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 200 -endpoint_path_count 20] {
    set slack [get_property $end slack]
    if {![string is double -strict $slack]} {
      continue
    }
    set ports [expr {[get_property [get_property $end startpoint] is_port] && [get_property [get_property $end endpoint] is_port]}]
    set kind [expr {$ports ? "through" : "other"}]
    if {[set $kind] eq "" || $slack < [lindex [set $kind] 0]} {
      set $kind [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return [list $through $other]
}

set tolerance $::env(MATCH_TOLERANCE_NS)
if {![string is double -strict $tolerance] || $tolerance <= 0} {
  lappend failures "the tolerance must be a positive number of ns"
  set tolerance 0
}
foreach {side word} {max setup min hold} {
  set whole [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set groups_worst [dict get $lowest $side]
  if {$groups_worst eq ""} {
    lappend failures "no $word path in any group"
    continue
  }
  if {abs($groups_worst - $whole) > $tolerance} {
    lappend failures "$word groups miss the worst path"
  }
  lassign [worst_apart $side] through other
  if {$through ne ""} {
    puts [format "%s port to port: %.4f ns, %s to %s" $word {*}$through]
  }
  if {$other eq ""} {
    lappend failures "no $word path but from port to port among the worst"
    continue
  }
  set design [lindex $other 0]
  if {$figures eq ""} {
    puts [format "%s: groups %.4f, design %.4f, other than port to port %.4f ns" $word $groups_worst $whole $design]
    continue
  }
  set figure {}
  foreach key [list ${word}_slack_ns ${word}_slack_$::env(TIMING_MODE)_${corner}_ns] {
    if {![regexp "\"$key\": (\[-0-9.eE+\]+)" $figures -> value]} {
      lappend failures "no $key in the sign-off report"
      set value {}
    }
    lappend figure $value
  }
  lassign $figure overall session
  if {$session eq "" || $overall eq ""} {
    continue
  }
  set held [expr {$session == $overall}]
  puts [format "%s: groups %.4f, design %.4f, other than port to port %.4f, sign-off %.4f ns here and %.4f overall%s" \
    $word $groups_worst $whole $design $session $overall [expr {$held ? ", held" : ""}]]
  if {$held && abs($design - $session) > $tolerance} {
    lappend failures "$word differs from sign-off"
  }
}

if {[llength $failures]} {
  puts "FAIL: [join $failures {, }]"
  exit 1
}
puts [expr {$compared ? "PASS" : "PASS, before sign-off and not compared with it"}]
