set block [ord::get_db_block]

# stream input registers
# the stream budget counts from the mean clock arrival at the registers,
# so a register that a stream input reaches first loses whatever its clock
# comes before the mean. Such registers, taken leaf by leaf, get a buffer
# of their own between the leaf and their clock pins, one more each round
# until none is early at the corners held. Registers within 30 ps of the mean
# count as early here, because routing moved their arrival against the
# mean by up to 12 ps in a first layout.
set guard 0.03
set ::clock_tree_built 1

# release 2.1 holds the registers to the mean at the slow corner alone,
# where the stream budget binds, and delays them with the fastest buffer.
# Held at both corners with the smaller buffer, some registers took two
# buffers in a row and were clocked 0.26 ns after the mean at the slow
# corner, which with the clock gates' pins about 0.39 ns ahead of the mean
# took the skew over all sinks of clk to 0.650 ns. At the fast corner the
# stream inputs keep several nanoseconds of setup, and a later clock there
# only narrows their hold.
set held_corners {slow fast}
set delay_cell sg13g2_buf_2
if {$::env(PORT_CLOCK_SLOW_ONLY)} {
  set held_corners {slow}
  set delay_cell sg13g2_buf_8
}
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

set stream_clock_pins {}
foreach pin [get_fanout -from [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}] \
               -endpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  set clock_pin [get_pins -of_objects [get_property $pin instance] -filter "is_register_clock == 1"]
  if {[llength $clock_pin] == 1} {
    dict set stream_clock_pins [get_full_name $clock_pin] 1
  }
}
set stream_clock_pins [dict keys $stream_clock_pins]

proc early_pins {pins guard corners} {
  set early {}
  dict for {corner latencies} [::clock_arrival::sinks clk] {
    if {$corner ni $corners} {
      continue
    }
    set mean [::clock_arrival::mean $latencies]
    dict for {pin latency} $latencies {
      set name [get_full_name $pin]
      if {$name in $pins && $latency < $mean + $guard} {
        dict set early $name 1
      }
    }
  }
  dict keys $early
}

set inserted 0
for {set round 1} {$round <= 4} {incr round} {
  set early [early_pins $stream_clock_pins $guard $held_corners]
  if {![llength $early]} {
    break
  }
  set by_leaf [dict create]
  foreach name $early {
    dict lappend by_leaf [get_full_name [get_nets -of_objects [get_pins $name]]] $name
  }
  dict for {leaf names} $by_leaf {
    set buffer [insert_buffer -load_pins [get_pins $names] -buffer_cell $delay_cell \
      -buffer_name stream_clock_delay -net_name stream_clock_delay]
    set_dont_touch $buffer
    incr inserted
  }
  detailed_placement
  estimate_parasitics -placement
}
set early [early_pins $stream_clock_pins $guard $held_corners]
puts [format "port clocks: %d stream input registers, %d delay buffers, %d still within %.2f ns of the mean or before it" \
  [llength $stream_clock_pins] $inserted [llength $early] $guard]
if {[llength $early]} {
  error "[llength $early] stream input registers are clocked within $guard ns of the mean or before it, such as [lindex $early 0]"
}
