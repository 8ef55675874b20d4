# checks
check_placement -verbose
set antennas [check_antennas -report_file $::env(RESULTS_DIR)/antenna.rpt]
drt::check_drc -output_file $::env(RESULTS_DIR)/drc.rpt
set report [open $::env(RESULTS_DIR)/drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# netlist
# without supply pins and without the fill cells, which hold no logic.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v

# summary
report_design_area > $::env(RESULTS_DIR)/summary.txt
set summary [open $::env(RESULTS_DIR)/summary.txt a]
puts $summary "antenna violations $antennas"
puts $summary "router rule markers $markers"
close $summary
