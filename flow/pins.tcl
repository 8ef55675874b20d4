set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set halo 40.0

proc macro_box {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^$pattern\$" [$inst getName]]} {
      set box [$inst getBBox]
      return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  error "pins: no macro matches $pattern"
}

# ports of a bus in bit order, or the port itself
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {$bits eq {}} {
    return [list $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# spreads ports evenly over a stretch of one edge, in list order from west
# to east or from south to north
proc place_edge {edge layer ports from to} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {($to - $from) / [llength $ports]}]
  set position [expr {$from + $pitch / 2}]
  foreach port $ports {
    switch $edge {
      north {set location [list $position [expr {double([$die yMax]) / $dbu}]]}
      south {set location [list $position 0]}
      west {set location [list 0 $position]}
      east {set location [list [expr {double([$die xMax]) / $dbu}] $position]}
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
}

# pixel stream on the west, along the middle band
lassign [macro_box u_store.u_f0_p1.u_macro] - band_top
lassign [macro_box u_store.u_f0_p2.u_macro] - - - band_bottom
set stream [concat [bus s_axis_tdata] s_axis_tlast s_axis_tuser s_axis_tvalid s_axis_tready]
place_edge west Metal3 $stream [expr {$band_bottom + $halo}] [expr {$band_top - $halo}]

# result record and interrupt on the east, between the reference SRAMs
# beside the peak search, or on the square outline along the north band
set result [concat [bus res_data] res_valid res_ready irq]
if {$::env(OUTLINE) eq "square"} {
  set result_bottom [expr {[lindex [macro_box u_store.u_f1_p0.u_macro] 3] + $halo}]
  place_edge east Metal3 $result $result_bottom $core_y1
} else {
  lassign [macro_box u_corr.u_ref_ang.u_macro] - - - result_bottom
  lassign [macro_box u_corr.u_ref_xy.u_macro] - result_top
  place_edge east Metal3 $result [expr {$result_bottom + $halo}] [expr {$result_top - $halo}]
}

# clocks and resets on the north, above the spine
lassign [macro_box u_store.u_f0_p0.u_macro] - - spine_west
lassign [macro_box u_store.u_f1_p0.u_macro] spine_east
place_edge north Metal4 {rst_n clk ctl_clk ctl_rst_n} $spine_west $spine_east

# control port on the north, over the east band
set control {}
foreach port {awaddr awvalid awready wdata wstrb wvalid wready bresp bvalid bready
              araddr arvalid arready rdata rresp rvalid rready} {
  lappend control {*}[bus s_axil_$port]
}
# On the square outline the register file sits at the top of the spine,
# which carries its fields to the middle band, so the control port starts
# east of the clocks and takes 4 um a pin.
lassign [macro_box u_store.u_f1_p0.u_macro] frame_1_west - frame_1_east
if {$::env(OUTLINE) eq "square"} {
  set control_west [lindex [macro_box u_store.u_f1_p0.u_macro] 0]
  place_edge north Metal4 $control $control_west [expr {$control_west + 4.0 * [llength $control]}]
} else {
  place_edge north Metal4 $control [expr {$frame_1_east + $halo}] $core_x1
}

# test ports on the south, under the east band west of u_ref_ang, or under
# the strip east of the store
set test [concat test_mode scan_en [bus scan_in] [bus scan_out]]
set test_west [expr {[lindex [macro_box u_store.u_f1_p3.u_macro] 2] + $halo}]
if {$::env(OUTLINE) eq "square"} {
  place_edge south Metal4 $test $test_west $core_x1
} else {
  place_edge south Metal4 $test $test_west [expr {[lindex [macro_box u_corr.u_ref_ang.u_macro] 0] - $halo}]
}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getBPins] eq {}} {
    error "pins: [$bterm getName] has no place"
  }
}

# pin order for the chip
set order {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y >= $die_height - 1} {
    lappend order [list north $x [$box getTechLayer] $x $y [$bterm getName]]
  } elseif {$y <= 1} {
    lappend order [list south $x [$box getTechLayer] $x $y [$bterm getName]]
  } elseif {$x <= 1} {
    lappend order [list west $y [$box getTechLayer] $x $y [$bterm getName]]
  } else {
    lappend order [list east $y [$box getTechLayer] $x $y [$bterm getName]]
  }
}
set file [open $::env(RESULTS_DIR)/pin_order.txt w]
puts $file "# edge layer x_um y_um port"
foreach entry [lsort -index 0 [lsort -real -index 1 $order]] {
  lassign $entry edge - layer x y port
  puts $file [format "%-5s %-6s %9.3f %9.3f %s" $edge [$layer getName] $x $y $port]
}
close $file
