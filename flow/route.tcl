set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# global route
# Metal2 and Metal3 are derated less than the 0.65 and 0.5 common on this
# kit, because with those the narrow channels beside the macros were left
# with more wires than tracks after repair.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.1
global_route -congestion_report_file $::env(RESULTS_DIR)/congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -format slack_only
report_tns -digits 3

# repair on global routes
# nets that wind round the macros come out over a nanosecond late here, and
# routed, such nets have up to 40% more load than their global routes give,
# so slew and load are repaired with 30% in hand. Rerouting the repaired
# nets can send others round the macros, so the repair runs again, up to
# three times, until setup is within 0.1 ns. Hold is repaired as in the
# clock tree step.
set sram_clocks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] is_memory]} {
    lappend sram_clocks $pin
  }
}
# registers that capture a path from the other clock. The trunk of clk,
# about 1 mm routed at double width on Metal4 and Metal5, is estimated here
# as if it were single width, about 0.19 ns slower at the fast corner than
# it extracts, and the ctl_clk tree has no such net. Hold from clk into
# ctl_clk therefore reads about 0.22 ns better here than at sign-off, so
# those captures get 0.30 ns of hold uncertainty in place of 0.05. The
# error runs the safe way for captures in clk, which keep 0.10 ns.
# With the window on the crossings alone, the same margins go on the
# inter-clock uncertainty, which replaces that of the pins, so that paths
# inside ctl_clk into these registers are not charged.
set crossing_clocks [dict create ctl_clk {} clk {}]
foreach {from to} {clk ctl_clk ctl_clk clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin ne ""} {
      dict lappend crossing_clocks $to $clock_pin
    }
  }
}
# control outputs. The router's timer credits the ctl_clk arrival window
# back on their hold where it is source latency, and sign-off's does not,
# so they are then repaired to 0.7 ns more here.
set control_outputs {}
foreach path [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
  if {[get_name [get_property $path endpoint_clock]] eq "ctl_clk"} {
    lappend control_outputs [get_property $path endpoint]
  }
}

# control inputs. Their hold at the fast corner read 15 to 55 ps better on
# global routes than at sign-off, so they are repaired to 0.06 ns more.
set control_inputs [get_ports -filter "direction == input" s_axil_*]
for {set round 1} {$round <= 3} {incr round} {
  repair_design -slew_margin 30 -cap_margin 30
  repair_timing -setup -skip_pin_swap
  set_clock_uncertainty -hold 0.12 $sram_clocks
  if {$::env(CTL_WINDOW) eq "crossings"} {
    set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ctl_clk] -hold [expr {0.05 + 0.6 + 0.25}]
    set_clock_uncertainty -from [get_clocks ctl_clk] -to [get_clocks clk] -hold 0.12
  } else {
    set_clock_uncertainty -hold 0.30 [dict get $crossing_clocks ctl_clk]
    set_clock_uncertainty -hold 0.10 [dict get $crossing_clocks clk]
    set_output_delay {*}[at_mean_arrival ctl_clk] -min -0.7 $control_outputs
  }
  set_input_delay {*}[at_mean_arrival ctl_clk] -min -0.06 $control_inputs
  repair_timing -hold -hold_margin 0.03
  read_sdc $::env(SDC_FILE)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(RESULTS_DIR)/congestion_repaired.rpt
  estimate_parasitics -global_routing
  set worst [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  puts [format "route: repair round %d leaves a setup slack of %.3f ns" $round $worst]
  if {$worst > -0.1} {
    break
  }
}

# global route reports
estimate_parasitics -global_routing
set summary [open $::env(RESULTS_DIR)/global_route.txt w]
foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    utl::teeStringBegin
    report_checks -path_delay $side -corner $corner -format slack_only
    set table [utl::teeStringEnd]
    puts $summary "$check at the $corner corner\n$table"
  }
}
close $summary
report_tns -digits 3 >> $::env(RESULTS_DIR)/global_route.txt
report_tns -min -digits 3 >> $::env(RESULTS_DIR)/global_route.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {capacitance fanout} \
  > $::env(RESULTS_DIR)/paths.txt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin 30
check_antennas

# detailed route
detailed_route -output_drc $::env(RESULTS_DIR)/drc.rpt -verbose 1

# fill
# fill cells alone, since the kit's decap cells can break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose
check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt
