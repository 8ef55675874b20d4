set_thread_count $::env(NUM_CORES)

# libraries
# the slow corner sets the timing, and the SRAM views come last in the list
# because the first file gives the units.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)

# scan flops are left to the scan stage, which swaps every plain flop. Used
# here, their scan mux would serve as an enable and could not be swapped.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfbbp_*}

set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# design
set design $::env(DESIGN_NAME)
read_rtl -top $design -ignore_assertions {*}$::env(VERILOG_FILES)
set_flatten_separator .

# registers
# every register of the RTL keeps its name and its polarity, also where it
# is constant or equal to another from reset on, so that the sign-off
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# inferred clock gates would take no scan_en, so only the RTL's own gates stay
set_clock_gating -off

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# high effort also builds at medium effort and keeps the better netlist,
# which here saves about 400 cells for under a minute more. The stages
# guide the equivalence check.
set results $::env(RESULTS_DIR)
synthesize -effort high -stages $results/stages

# results
write_netlist $results/$design.v
report_results
report_cell_usage > $results/cells.txt
report_estimate -path_count 4 > $results/estimate.txt
report_checks -path_count 10 > $results/paths.txt
report_worst_slack -max
