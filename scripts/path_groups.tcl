foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)

# parasitics and constraints
# the port delays count from a register's clock arrival, so the parasitics
# go in ahead of the constraints. They are read again afterwards because the
# timer keeps the net models that served those arrivals, which the port
# loads set later would not reach.
set ::clock_tree_built 1
read_spef $::env(SPEF_FILE)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# analysis conditions of the sign-off timing
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# registers and SRAMs
# every register and clock gate outside the SRAMs is sorted by its clock,
# so that the rest can be timed one clock at a time.
set memory_starts {}
set memory_ends {}
set starts [dict create]
set ends [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_property $pin instance] is_memory]} {
      lappend memory_starts $pin
    } else {
      dict lappend starts $name $pin
    }
  }
  foreach pin [concat [all_registers -clock $clock -data_pins] [all_registers -clock $clock -async_pins]] {
    if {[get_property [get_property $pin instance] is_memory]} {
      lappend memory_ends $pin
    } else {
      dict lappend ends $name $pin
    }
  }
}

# clock gate enables
foreach gate [get_cells * -filter "is_clock_gate == 1"] {
  set gate_clocks {}
  set enables {}
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    set pin_clocks [get_property $pin clocks]
    if {[llength $pin_clocks]} {
      set gate_clocks $pin_clocks
    } else {
      lappend enables $pin
    }
  }
  foreach clock $gate_clocks {
    dict lappend ends [get_name $clock] {*}$enables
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

# path groups
# the shift mode is one group, since all of its paths run along the chains
# or through the ports at the scan clock.
if {$::env(TIMING_MODE) eq "shift"} {
  set groups [list scan [list {}]]
} else {
  set groups [list \
    "SRAM inputs" [list [list -to $memory_ends]] \
    "SRAM outputs" [list [list -from $memory_starts]] \
    "port registers" [list [list -from [all_inputs -no_clocks]] [list -to [all_outputs]]] \
    crossings [list [list -from [get_clocks clk] -to [get_clocks ctl_clk]] \
      [list -from [get_clocks ctl_clk] -to [get_clocks clk]]]]
  set rest {}
  dict for {clock pins} $starts {
    if {[dict exists $ends $clock]} {
      lappend rest [list -from $pins -to [dict get $ends $clock]]
    }
  }
  lappend groups rest $rest
}

# table
proc ns {value} {
  if {[string is double -strict $value]} {
    return [format %.3f $value]
  }
  return $value
}

set corner $::env(TIMING_CORNER)
puts "slack by path group, $::env(TIMING_MODE) mode, $corner"
puts [format "%-15s %-16s %9s %9s  %s" group corner "setup ns" "hold ns" "worst setup endpoint, worst hold endpoint"]
set failures {}
set lowest [dict create max {} min {}]
foreach {group queries} $groups {
  set row {}
  foreach side {max min} {
    set found [worst $side $queries]
    if {![llength $found]} {
      lappend failures "no $side path in $group"
      set found {- -}
    } elseif {[dict get $lowest $side] eq "" || [lindex $found 0] < [dict get $lowest $side]} {
      dict set lowest $side [lindex $found 0]
    }
    lappend row {*}$found
  }
  lassign $row setup setup_end hold hold_end
  puts [format "%-15s %-16s %9s %9s  %s, %s" $group $corner [ns $setup] [ns $hold] $setup_end $hold_end]
}

# against the whole design and the sign-off report
# the groups must between them hold the worst path of the session. The
# session is held to the sign-off figure of its mode and corner where that
# figure is the worst of the whole sign-off. Elsewhere it is only printed,
# because the router's timer derates the capture clock of an output delay
# taken from a register's clock pin, which sign-off's does not, and comes
# out up to 0.17 ns lower at s_axis_tready.
set report [open $::env(SIGNOFF_REPORT)]
set figures [read $report]
close $report
set tolerance $::env(MATCH_TOLERANCE_NS)
foreach {side word} {max setup min hold} {
  set design [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set groups_worst [dict get $lowest $side]
  if {$groups_worst eq ""} {
    continue
  }
  if {abs($groups_worst - $design) > $tolerance} {
    lappend failures "$word groups miss the worst path"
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
  puts [format "%s: groups %.4f, design %.4f, sign-off %.4f ns here and %.4f overall%s" \
    $word $groups_worst $design $session $overall [expr {$held ? ", held" : ""}]]
  if {$held && abs($design - $session) > $tolerance} {
    lappend failures "$word differs from sign-off"
  }
}

if {[llength $failures]} {
  puts "FAIL: [join $failures {, }]"
  exit 1
}
puts PASS
