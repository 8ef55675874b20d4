foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF_FILE)

write_timing_model -library_name $::env(DESIGN_NAME)_$::env(VIEW_CORNER) $::env(LIBERTY_FILE)

# mean arrival at the port registers, from which the port budgets count
set file [open $::env(ARRIVAL_FILE) w]
foreach clock {clk ctl_clk} {
  puts $file [format "%s %s %.3f" $::env(VIEW_CORNER) $clock [mean_clock_arrival $clock]]
}
close $file
