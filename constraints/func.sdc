# clock periods by grade
# both grades share these constraints, and CLOCK_GRADE names the one in
# use. ctl_clk runs at half the rate of clk in each.
set clock_periods {g117 8.51 g125 8.0}
set core_period [dict get $clock_periods $::env(CLOCK_GRADE)]
set control_period [expr {2 * $core_period}]

# core clock
create_clock -name clk -period $core_period [get_ports clk]

# control clock
# ctl_clk is clk divided by two outside the block, so both clocks share
# their origin. Its edges reach the pin 0 to 0.6 ns after the clk edge they
# follow. CTL_WINDOW=latency applies the window as source latency, which
# charges it to the control port and to paths inside ctl_clk as well.
# CTL_WINDOW=crossings charges it to the crossings alone, below.
set control_window latency
if {[info exists ::env(CTL_WINDOW)]} {
  set control_window $::env(CTL_WINDOW)
}
if {$control_window ni {latency crossings}} {
  error "CTL_WINDOW is latency or crossings, not $control_window"
}
create_clock -name ctl_clk -period $control_period [get_ports ctl_clk]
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
# a ctl_clk edge up to 0.6 ns late shortens hold into ctl_clk and setup
# out of it. The window is added to the uncertainty of those two checks
# alone, because an inter-clock uncertainty replaces that of the clocks.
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
# scan shift and the reset synchronizer bypass are off in the functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# pixel stream
set core [at_mean_arrival clk]
set stream_in [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core -max 3.4 $stream_in
set_input_delay {*}$core -min 0.0 $stream_in
set_output_delay {*}$core -max 3.4 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# result record and interrupt
set result_out [get_ports {res_data[*] res_valid irq}]
set_output_delay {*}$core -max 4.25 $result_out
set_output_delay {*}$core -min 0.0 $result_out
set_input_delay {*}$core -max 4.25 [get_ports res_ready]
set_input_delay {*}$core -min 0.0 [get_ports res_ready]

# scan ports
# the chains stay stitched in the functional mode, where scan_in is not
# selected and scan_out follows the last flop of its chain. They are held to
# the result record's budget, since the scan pins have no functional budget.
set_input_delay {*}$core -max 4.25 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4.25 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# control port
set control [at_mean_arrival ctl_clk]
set control_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
  s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set control_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
  s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$control -max 7.7 $control_in
set_input_delay {*}$control -min 0.0 $control_in
set_output_delay {*}$control -max 7.7 $control_out
set_output_delay {*}$control -min 0.0 $control_out

# resets
# rst_n and ctl_rst_n come from outside with no clock and reach only the
# first stage of their domain's synchronizer. Each path is bounded by one
# cycle of the clock that samples it, so that the synchronizer stays near
# the pin, and has no hold check, since the pin has no edge to hold against.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $control_period -ignore_clock_latency -from [get_ports ctl_rst_n]
set_false_path -hold -from [get_ports ctl_rst_n]
