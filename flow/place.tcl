# tie cells
# synthesis shares one tie cell of each kind over the whole design. Each
# load gets its own next to it before placement, so that no constant net
# crosses the die.
repair_tie_fanout [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

buffer_ports

# unit bands of the square outline
if {$::env(OUTLINE) eq "square"} {
  apply {{script} {source $script}} [file join [file dirname [info script]] regions.tcl]
}

# global placement
# the macros take 40% of the core and the cells under a quarter, so the
# cells are spread to 60% where they gather, which keeps the paths along
# the SRAMs short and leaves room for repair and the clock tree. The square
# core has 0.37 mm2 more rows for the same cells, and its bands hold them
# at about 45%. There they are spread to 50%, since at 60% the nets between
# the north and middle bands overfilled the spine at global route.
set density [expr {$::env(OUTLINE) eq "square" ? 0.50 : 0.60}]
global_placement -timing_driven -density $density

# the bands steer the global placement alone, so that repair buffers and
# the clock tree may go where their loads are
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
if {[info exists ::band_blockages]} {
  foreach blockage $::band_blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# port registers
# the 125 MHz grade places its port registers at their pins
if {$::env(PORT_REGISTERS_AT_PINS)} {
  apply {{script} {source $script}} [file join [file dirname [info script]] port_registers.tcl]
}

# scan chains
apply {{script} {source $script}} [file join [file dirname [info script]] stitch.tcl]

# result port paths
if {$::env(RESULT_PORT_PATH)} {
  apply {{script} {source $script}} [file join [file dirname [info script]] result_ports.tcl]
}

# electrical repair
# the repair leaves the nets of ports under case analysis alone. It is
# lifted for the repair, so that scan_en, which reaches every flop, and
# test_mode get buffer trees.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# setup repair
# paths that placement stretches around a macro, such as a correlator lane
# split by the column SRAM, miss the clock by over a nanosecond. They are
# mended here so that the clock tree starts from a placement that meets it.
# Logic and pins stay as synthesis built them: with pins swapped, the
# equivalence proof of this netlist took 12 minutes in place of 15 seconds.
repair_timing -setup -skip_pin_swap

# detailed placement
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $::env(RESULTS_DIR)/summary.txt
report_tns -max -digits 3 >> $::env(RESULTS_DIR)/summary.txt
report_design_area >> $::env(RESULTS_DIR)/summary.txt
report_checks -path_delay max -group_path_count 10 -format end > $::env(RESULTS_DIR)/endpoints.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} > $::env(RESULTS_DIR)/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(RESULTS_DIR)/electrical.txt

# timing gaps
# an endpoint is untimed if no check or bound gives it a setup slack.
# Outputs of cells that drive nothing, such as the unused read port of the
# two-port SRAM, end no path and are passed over. So is an input of a gate
# whose other input a tie cell holds at the controlling value, such as the
# read multiplexer behind the revision ties, because the timer cuts the
# gate's arcs there and no path ends at the pin. Register data pins are
# never passed over.
utl::teeStringBegin
check_setup -verbose -no_clock -loops -generated_clocks
set gaps [utl::teeStringEnd]
set data_pins [dict create]
foreach pin [all_registers -data_pins] {
  dict set data_pins [get_full_name $pin] 1
}
set untimed {}
set cut 0
foreach pin [sta::endpoints] {
  if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
    continue
  }
  if {[get_property $pin slack_max] ne "INF"} {
    continue
  }
  set name [get_full_name $pin]
  set held 0
  if {![get_property $pin is_port] && ![dict exists $data_pins $name]} {
    foreach other [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
      if {[sta::pin_sim_logic_value $other] in {0 1}} {
        set held 1
      }
    }
  }
  if {$held} {
    incr cut
  } else {
    lappend untimed $name
  }
}
puts "place: $cut gate inputs cut by a constant on another input"
if {[llength $untimed]} {
  error "[llength $untimed] endpoints are untimed, such as [lindex $untimed 0]"
}
if {[string trim $gaps] ne ""} {
  error "the constraints leave clocks or loops open"
}

# supplies
global_connect
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$pin getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins are unconnected, such as [lindex $floating 0]"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v
