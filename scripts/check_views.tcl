foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF_FILE)

# the timing model holds no uncertainty, so it is taken off here too
set_clock_uncertainty 0 [all_clocks]

set out [open $::env(PORT_TIMING) w]
proc record {args} {
  puts $::out [join $args \t]
}
proc worst {args} {
  lindex [find_timing_paths {*}$args -group_path_count 1] 0
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]

# input transition limits
# the model takes the late arcs of each input with every other input at the
# slowest edge its loads allow, since their slews merge in shared gates, and
# the early arcs with ideal edges, so the block is timed alike. The limit is
# the transition slack on the input's net, and an input that drives nothing
# keeps an ideal edge.
foreach port $inputs {
  set limit($port) 0
  if {![llength [get_pins -quiet -of_objects [get_nets -of_objects $port]]]} {
    continue
  }
  sta::redirect_string_begin
  report_check_types -max_slew -verbose -digits 6 -net [get_nets -of_objects $port]
  set report [sta::redirect_string_end]
  if {![regexp -line {^Slack\s+(\S+)} $report -> slack] || ![string is double -strict $slack]} {
    error "no transition limit for [get_name $port]"
  }
  set limit($port) $slack
}
proc alone {port} {
  foreach input $::inputs {
    set_input_transition -max $::limit($input) $input
    set_input_transition -min 0 $input
  }
  if {$port ne ""} {
    set_input_transition 0 $port
  }
}

# paths from inputs to outputs
set combinational {}
set launch [lindex [all_clocks] 0]
set_input_delay 0 -clock $launch $inputs
foreach port $outputs {
  foreach edge {rise fall} {
    foreach {delay kind} {max late min early} {
      set path [worst -from $inputs -${edge}_to $port -path_delay $delay]
      if {$path eq ""} {
        continue
      }
      set start [get_full_name [get_property $path startpoint]]
      if {[llength [get_ports -quiet $start]]} {
        lappend combinational [list $start $port $edge $delay $kind]
      }
    }
  }
}
foreach found $combinational {
  lassign $found start port edge delay kind
  alone [get_ports $start]
  set path [worst -from [get_ports $start] -${edge}_to $port -path_delay $delay]
  record combinational_$kind $start [get_name $port] $edge [get_property $path arrival]
}

# clock to output
# with no input delay left, only registers launch paths to the outputs.
unset_input_delay -clock $launch $inputs
alone ""
foreach clock [all_clocks] {
  foreach port $outputs {
    foreach edge {rise fall} {
      foreach {delay kind} {max late min early} {
        set path [worst -from $clock -${edge}_to $port -path_delay $delay]
        if {$path ne ""} {
          record clock_to_output_$kind [get_name $port] [get_name $clock] $edge [get_property $path arrival]
        }
      }
    }
  }
}

# checks at the inputs
# each input is launched at the edge of each clock in turn with no delay,
# so the constraint is the period less the slack for setup and the negative
# slack for hold. The output budgets are taken off, so that only registers
# end these paths. The model times the reset inputs as plain setup checks,
# without the bound that the constraints put on them, so the block is timed
# alike here.
foreach clock [all_clocks] {
  unset_output_delay -clock $clock $outputs
}
unset_path_exceptions -setup -from [get_ports {rst_n ctl_rst_n}]
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  foreach port $inputs {
    alone $port
    foreach edge {rise fall} {
      set late [worst -${edge}_from $port -to $clock -path_delay max]
      if {$late ne ""} {
        record setup [get_name $port] [get_name $clock] $edge [expr {$period - [get_property $late slack]}]
      }
      set early [worst -${edge}_from $port -to $clock -path_delay min]
      if {$early ne ""} {
        record hold [get_name $port] [get_name $clock] $edge [expr {-[get_property $early slack]}]
      }
    }
  }
}
close $out
