set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock gates at the leaves
# each clock gate is copied until every copy drives at most eight registers
# within 40 um. A gate in front of a subtree of its own reaches its clock
# pin up to 0.85 ns before its registers, more than the skew over all sinks
# of clk can carry, and one gate cell can drive no larger group at the edge
# rate of the tree.
proc split_sinks {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $sinks]
  set groups [expr {($count + $size - 1) / $size}]
  if {$count == 1 || ($groups == 1 && $width + $height <= $span)} {
    return [list $sinks]
  }
  set groups [expr {max($groups, 2)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  concat [split_sinks [lrange $sorted 0 $first-1] $size $span] \
    [split_sinks [lrange $sorted $first end] $size $span]
}

# clusters sized by load
# with GATE_CLUSTERS=drive a copy takes any cluster of at most eight sinks
# whose load, the sinks' clock pins and about 1.4 times the half perimeter
# of clock wire, stays within that of the largest cluster that the fixed
# rule allows: eight register clock pins within 40 um (30.5 fF). A copy's
# delay and edge then stay within those that the fixed rule gave, and so do
# the lead of its clock pin over its registers and the skew, while sparse
# registers share a copy over a wider span.
proc pin_load {iterm} {
  set port [get_lib_pins -quiet [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
  if {$port eq ""} {
    error "cts: no library pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  get_property [lindex $port 0] capacitance
}

proc cluster_load {sinks dbu} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                         + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 3}]] + 1.4 * $span * 0.000144812}
}

proc split_by_load {sinks size limit dbu} {
  set count [llength $sinks]
  if {$count == 1 || ($count <= $size && [cluster_load $sinks $dbu] <= $limit)} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  concat [split_by_load [lrange $sorted 0 $first-1] $size $limit $dbu] \
    [split_by_load [lrange $sorted $first end] $size $limit $dbu]
}

set register_clock [get_property [lindex [get_lib_pins */sg13g2_sdfrbp_1/CLK] 0] capacitance]
set load_limit [expr {8 * $register_clock + 1.4 * 40.0 * 0.000144812}]
set group_span [expr {round(40.0 * $dbu)}]
set copies 0
foreach cell [get_cells * -filter "is_clock_gate == 1"] {
  set gate [$block findInst [get_full_name $cell]]
  foreach iterm [$gate getITerms] {
    if {[$iterm isOutputSignal]} {
      set gated_net [$iterm getNet]
    }
  }
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend sinks [list $iterm $x $y [expr {$::env(GATE_CLUSTERS) eq "drive" ? [pin_load $iterm] : 0.0}]]
    }
  }
  if {$::env(GATE_CLUSTERS) eq "drive"} {
    set groups [split_by_load $sinks 8 $load_limit $dbu]
  } else {
    set groups [split_sinks $sinks 8 $group_span]
  }
  incr copies [llength $groups]
  set index 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group])}]
    if {$index == 0} {
      $gate setLocation $x $y
      incr index
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$index"]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$copy findITerm [[$iterm getMTerm] getName]]
      if {[$iterm isOutputSignal]} {
        $pin connect $copy_net
      } else {
        $pin connect $net
      }
    }
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $copy_net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr index
  }
}
puts [format "cts: %d clock gate cells drive their registers, %s clusters" $copies $::env(GATE_CLUSTERS)]
global_connect
detailed_placement

# enables of the copies
# the gates' enables and scan_en now have many more loads. scan_en is under
# case analysis, which keeps the repair off its net unless it is lifted.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# clock trees
# the builder gets only the nets of the clock ports, so that it leaves the
# gates' own nets unbuffered. Its root runs from the clk pin down the spine
# and first branches in the middle band, which is the trunk of the plan, so
# the builder's trunk is kept and given the wide rule below. The SRAM clock
# pins come out a little ahead of the registers, as the plan allows.
set clock_nets [lmap port {clk ctl_clk} {[[$block findBTerm $port] getNet] getName}]
clock_tree_synthesis -clk_nets $clock_nets -root_buf sg13g2_buf_16 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -apply_ndr none {*}$::env(CTS_ARGS)

# trunk
# the nets from the clk pin that have a single buffer as their load lead
# down the spine to the first branch point. They get no layer range of
# their own, because a clock range binds every upper net of the tree, and
# those that pass between the macros then go round them, which took the
# skew over 0.6 ns. Routed, the trunk lies on Metal4 down the spine and on
# Metal5 across.
create_ndr -name clock_trunk -width {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1} \
  -spacing {Metal1:Metal3 *1 Metal4:Metal5 *2 TopMetal1:TopMetal2 *1}
set net [[$block findBTerm clk] getNet]
while {1} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![get_property [get_cells [[lindex $loads 0] getName]] is_buffer]} {
    break
  }
  assign_ndr -ndr clock_trunk -net [$net getName]
  foreach iterm [[lindex $loads 0] getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
}

# control clock latency
# buffers at the root bring the ctl_clk tree to the core tree's mean
# latency at the registers that exchange data, so that paths between the
# domains meet hold with little repair.
proc mean_latency {clock pins} {
  set origin [get_property [get_ports $clock] arrival_max_rise]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise] - $origin}]
  }
  expr {$sum / [llength $pins]}
}

foreach {from to} {ctl_clk clk clk ctl_clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set start [get_property $path startpoint]
    if {[get_property $start is_register_clock]} {
      dict set exchange($from) [get_full_name $start] 1
    }
    # a path to a port, such as a chain's end at scan_out, has no clock pin
    set clock_pin [get_property $path endpoint_clock_pin]
    if {$clock_pin ne ""} {
      dict set exchange($to) [get_full_name $clock_pin] 1
    }
  }
}
set core_latency [mean_latency clk [dict keys $exchange(clk)]]
set control_net [[[$block findBTerm ctl_clk] getNet] getName]
for {set delays 0} {$delays < 20} {incr delays} {
  if {[mean_latency ctl_clk [dict keys $exchange(ctl_clk)]] + 0.05 >= $core_latency} {
    break
  }
  set_dont_touch [insert_buffer -net $control_net -buffer_cell sg13g2_buf_2 \
    -buffer_name ctl_clk_delay -net_name ctl_clk_delay]
}
set control_latency [mean_latency ctl_clk [dict keys $exchange(ctl_clk)]]
puts [format "cts: ctl_clk at %.3f ns behind %d buffers, clk at %.3f ns, at the registers that exchange data" \
  $control_latency $delays $core_latency]
detailed_placement

# constraints behind the tree
# port budgets count from the tree's mean arrival, so the constraints are
# read again now that it stands.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# repair
# hold into the SRAMs is repaired with 0.1 ns more margin than at other
# ends. The margin is put on their clock pins as hold uncertainty, for the
# repair alone, so that paths between registers, where a delay cell also
# lengthens the setup path, get only the 0.03 ns margin.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

set sram_clocks {}
foreach pin [all_registers -clock_pins] {
  if {[get_property [get_property $pin instance] is_memory]} {
    lappend sram_clocks $pin
  }
}
set_clock_uncertainty -hold 0.12 $sram_clocks

# with the ctl_clk window on the crossings, an inter-clock uncertainty
# replaces that of the SRAM clock pins, so the crossings into clk, which
# include writes of the reference SRAMs, get the SRAM margin as a whole
if {$::env(CTL_WINDOW) eq "crossings"} {
  set_clock_uncertainty -from [get_clocks ctl_clk] -to [get_clocks clk] -hold 0.12
}

# outputs on ctl_clk
# where the window is source latency, the router's timer gives it back on
# output paths that count from a reference pin, and sign-off's timer does
# not. For the repair these outputs then get a minimum output delay 0.7 ns
# lower, the window and the common part of the tree, and the constraints
# are read again after. With the window on the crossings the router reads
# their hold 14 ps lower than sign-off, and they keep their delay.
if {$::env(CTL_WINDOW) eq "latency"} {
  set control_outputs {}
  foreach path [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 1000 -endpoint_path_count 1] {
    if {[get_name [get_property $path endpoint_clock]] eq "ctl_clk"} {
      lappend control_outputs [get_property $path endpoint]
    }
  }
  set_output_delay {*}[at_mean_arrival ctl_clk] -min -0.7 $control_outputs
}
repair_timing -hold -hold_margin 0.03
read_sdc $::env(SDC_FILE)
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
set summary [open $::env(RESULTS_DIR)/summary.txt w]
foreach corner {slow fast} {
  foreach {side check} {max setup min hold} {
    utl::teeStringBegin
    report_checks -path_delay $side -corner $corner -format slack_only
    set table [utl::teeStringEnd]
    puts $summary "$check at the $corner corner\n$table"
  }
}
close $summary
report_tns -digits 3 >> $::env(RESULTS_DIR)/summary.txt
report_tns -min -digits 3 >> $::env(RESULTS_DIR)/summary.txt
report_design_area >> $::env(RESULTS_DIR)/summary.txt
report_clock_latency -digits 3 > $::env(RESULTS_DIR)/clock_latency.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} \
  > $::env(RESULTS_DIR)/paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack > $::env(RESULTS_DIR)/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/electrical.txt
