# scan clock
# the tester drives both clock pins with the 25 MHz scan clock. ctl_clk keeps
# the arrival window of the functional mode, since nothing narrower is known
# for the scan clock at that pin, and CTL_WINDOW applies it as there.
set control_window latency
if {[info exists ::env(CTL_WINDOW)]} {
  set control_window $::env(CTL_WINDOW)
}
if {$control_window ni {latency crossings}} {
  error "CTL_WINDOW is latency or crossings, not $control_window"
}
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ctl_clk -period 40.0 [get_ports ctl_clk]
if {$control_window eq "latency"} {
  set_clock_latency -source -early 0.0 [get_clocks ctl_clk]
  set_clock_latency -source -late 0.6 [get_clocks ctl_clk]
}

# behind the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# crossings
# the window added to hold into ctl_clk and setup out of it
if {$control_window eq "crossings"} {
  set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ctl_clk] -setup 0.26
  set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ctl_clk] -hold [expr {0.05 + 0.6}]
  set_clock_uncertainty -from [get_clocks ctl_clk] -to [get_clocks clk] -setup [expr {0.26 + 0.6}]
  set_clock_uncertainty -from [get_clocks ctl_clk] -to [get_clocks clk] -hold 0.05
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# test controls
# shift mode: every flop takes its scan input, and the reset pins reach the
# flops directly past the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# resets during shift
# with test_mode set the reset pins reach every flop past the synchronizers,
# so the tester holds them inactive for the whole shift. Their pins would
# otherwise be hold-checked against the synchronizers' data inputs, which the
# scan enable leaves unused.
set_case_analysis 1 [get_ports {rst_n ctl_rst_n}]

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# scan chains and core ports
set core [at_mean_arrival clk]
set core_in [get_ports {scan_in[*] s_axis_tdata[*] s_axis_tvalid s_axis_tlast
  s_axis_tuser res_ready}]
set core_out [get_ports {scan_out[*] s_axis_tready res_data[*] res_valid irq}]
set_input_delay {*}$core -max 10.0 $core_in
set_input_delay {*}$core -min 0.0 $core_in
set_output_delay {*}$core -max 10.0 $core_out
set_output_delay {*}$core -min 0.0 $core_out

# control ports
set control [at_mean_arrival ctl_clk]
set control_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*]
  s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid
  s_axil_rready}]
set control_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$control -max 10.0 $control_in
set_input_delay {*}$control -min 0.0 $control_in
set_output_delay {*}$control -max 10.0 $control_out
set_output_delay {*}$control -min 0.0 $control_out
