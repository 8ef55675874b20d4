# clock domain of a flop, traced back through buffers and clock gates to
# its port, so that gated clocks belong to their master
proc clock_port {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      error "scan: the clock cannot be traced through [$driver getName]"
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc extent {flops} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
    [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}

proc distance {flop x y} {
  return [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
}

# regions of the given sizes, each cut across the long side of its box
proc bisect {flops sizes} {
  if {[llength $sizes] == 1} {
    return [list $flops]
  }
  set half [expr {[llength $sizes] / 2}]
  set count [tcl::mathop::+ {*}[lrange $sizes 0 $half-1]]
  lassign [extent $flops] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  return [concat [bisect [lrange $sorted 0 $count-1] [lrange $sizes 0 $half-1]] \
    [bisect [lrange $sorted $count end] [lrange $sizes $half end]]]
}

# strips along the long side of the box, taken in turn up and down. For n
# flops spread over an area A, strips sqrt(3 A / n) wide give the shortest
# path, since the mean step across a strip is a third of its width.
proc snake {flops} {
  lassign [extent $flops] x0 y0 x1 y1
  set width [expr {max($x1 - $x0, 1)}]
  set height [expr {max($y1 - $y0, 1)}]
  if {$height >= $width} {
    lassign [list 1 2 $width] across along span
  } else {
    lassign [list 2 1 $height] across along span
  }
  set count [llength $flops]
  set pitch [expr {sqrt(3.0 * $width * $height / $count)}]
  set strips [expr {max(1, min($count, round($span / $pitch)))}]
  set sorted [lsort -integer -index $across $flops]
  set path {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set part [lsort -integer -index $along [lrange $sorted $first $last]]
    if {$strip % 2} {
      set part [lreverse $part]
    }
    lappend path {*}$part
  }
  return $path
}

# flops and their domains
set block [ord::get_db_block]
set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set domain [clock_port [[$inst findITerm CLK] getNet]]
  set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}] $domain]
  lappend flops $flop
  dict lappend domains $domain $flop
}
set chain_count 8
set total [llength $flops]
set sizes {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend sizes [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
set ranked [lsort -integer -decreasing -index 1 \
  [lmap domain [dict keys $domains] {list $domain [llength [dict get $domains $domain]]}]]

# regions
# a domain smaller than a chain opens a chain of its own, which the
# nearest flops of the largest domain fill up behind one lockup latch.
set remaining [dict get $domains [lindex $ranked 0 0]]
set regions {}
foreach entry [lrange $ranked 1 end] {
  set own [dict get $domains [lindex $entry 0]]
  set size [lindex $sizes [llength $regions]]
  if {[llength $own] > $size} {
    error "scan: the [lindex $entry 0] domain holds more flops than a chain"
  }
  lassign [extent $own] x0 y0 x1 y1
  set near [lsort -real -index 0 [lmap flop $remaining \
    {list [distance $flop [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] $flop}]]
  set fill [expr {$size - [llength $own]}]
  lappend regions [list $own [lmap item [lrange $near 0 $fill-1] {lindex $item 1}]]
  set remaining [lmap item [lrange $near $fill end] {lindex $item 1}]
}
foreach region [bisect $remaining [lrange $sizes [llength $regions] end]] {
  lappend regions [list $region]
}

# order within each region
set chains {}
foreach region $regions {
  set path {}
  foreach part $region {
    set part [snake $part]
    if {[llength $path]} {
      lassign [lindex $path end] - end_x end_y
      if {[distance [lindex $part end] $end_x $end_y] < [distance [lindex $part 0] $end_x $end_y]} {
        set part [lreverse $part]
      }
    }
    lappend path {*}$part
  }
  set xs [lmap flop $path {lindex $flop 1}]
  lappend chains [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $path]
}

# ports
# the chains go to the port pairs from west to east, each turned so that
# it starts next to its input.
set ordered {}
foreach entry [lsort -integer -index 0 $chains] {
  set path [lindex $entry 1]
  set index [llength $ordered]
  set input [[$block findBTerm "scan_in\[$index\]"] getBBox]
  set output [[$block findBTerm "scan_out\[$index\]"] getBBox]
  set in_x [expr {([$input xMin] + [$input xMax]) / 2}]
  set in_y [expr {([$input yMin] + [$input yMax]) / 2}]
  set out_x [expr {([$output xMin] + [$output xMax]) / 2}]
  set out_y [expr {([$output yMin] + [$output yMax]) / 2}]
  set forward [expr {[distance [lindex $path 0] $in_x $in_y] + [distance [lindex $path end] $out_x $out_y]}]
  set backward [expr {[distance [lindex $path end] $in_x $in_y] + [distance [lindex $path 0] $out_x $out_y]}]
  if {$backward < $forward} {
    set path [lreverse $path]
  }
  lappend ordered $path
}
set chains $ordered

# synchronizers
# a first stage may feed nothing but its second stage, so the second stage
# is swapped in right behind it, and no chain may end on either stage.
proc position {chains name} {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set index [lsearch -exact [lmap flop [lindex $chains $chain] {[lindex $flop 0] getName}] $name]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
  error "scan: no flop $name"
}
set stages {}
foreach synchronizer {u_core_rst u_ctl_rst} {
  set first [lsearch -inline -glob [lmap flop $flops {[lindex $flop 0] getName}] $synchronizer.stage1*]
  set second [lsearch -inline -glob [lmap flop $flops {[lindex $flop 0] getName}] $synchronizer.stage2*]
  if {$first eq "" || $second eq ""} {
    error "scan: the stages of $synchronizer are missing"
  }
  lappend stages $first $second
  lassign [position $chains $first] chain index
  if {$index == [llength [lindex $chains $chain]] - 1} {
    set before [lindex $chains $chain $index-1]
    lset chains $chain $index-1 [lindex $chains $chain $index]
    lset chains $chain $index $before
    incr index -1
  }
  lassign [position $chains $second] other other_index
  set follower [lindex $chains $chain $index+1]
  lset chains $chain $index+1 [lindex $chains $other $other_index]
  lset chains $other $other_index $follower
}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set path [lindex $chains $chain]
  set names [lmap flop $path {[lindex $flop 0] getName}]
  if {[lindex $names end] ni $stages} {
    continue
  }
  set index [expr {[llength $path] - 1}]
  while {[lindex $names $index] in $stages} {
    incr index -1
  }
  lset chains $chain [concat [lreplace $path $index $index] [list [lindex $path $index]]]
}

# stitching
# each scan input leaves its own output for the flop before it, the first
# takes scan_in, and the last output reaches scan_out through the buffer
# that synthesis left on the port.
set lockup_cell [[ord::get_db] findMaster sg13g2_dllrq_1]
lassign $::env(TIEHI_CELL_AND_PORT) tie_name tie_port
set tie_cell [[ord::get_db] findMaster $tie_name]
set low_name [lindex $::env(TIELO_CELL_AND_PORT) 0]
set lockups 0
set links 0
set summary {}
lassign $::env(MIN_BUF_CELL_AND_PORTS) buffer_name buffer_in buffer_out
set buffer_cell [[ord::get_db] findMaster $buffer_name]
set core [$block getCoreArea]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {

  # scan in
  # buffer_ports passed over scan_in while it had no load, so each port gets
  # its buffer here, at the core's edge next to the pin, and no port meets
  # a flop directly.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set pin [$port getBBox]
  set buffer [odb::dbInst_create $block $buffer_cell scan_in_buffer_$chain]
  $buffer setLocation [expr {max([$core xMin], min([$core xMax] - [$buffer_cell getWidth], [$pin xMin]))}] \
    [expr {max([$core yMin], min([$core yMax] - [$buffer_cell getHeight], [$pin yMin]))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm $buffer_in] connect [$port getNet]
  set data [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm $buffer_out] connect $data
  set previous ""
  set wire 0
  set chain_lockups $lockups
  foreach flop [lindex $chains $chain] {
    lassign $flop inst x y domain
    if {$previous ne ""} {
      incr wire [distance $previous $x $y]
    }
    if {$previous ne "" && [lindex $previous 3] ne $domain} {
      set name scan_lockup_$lockups
      set latch [odb::dbInst_create $block $lockup_cell $name]
      set tie [odb::dbInst_create $block $tie_cell ${name}_tie]
      lassign [[lindex $previous 0] getLocation] near_x near_y
      foreach cell [list $latch $tie] {
        $cell setLocation $near_x $near_y
        $cell setPlacementStatus PLACED
      }
      set high [odb::dbNet_create $block ${name}_high]
      [$tie findITerm $tie_port] connect $high
      [$latch findITerm RESET_B] connect $high
      [$latch findITerm GATE_N] connect [[[lindex $previous 0] findITerm CLK] getNet]
      [$latch findITerm D] connect $data
      set data [odb::dbNet_create $block ${name}_out]
      [$latch findITerm Q] connect $data
      incr lockups
    }
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $data
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block scan_link_$links]
      incr links
    }
    set data [$output getNet]
    set previous $flop
  }

  # setup repair would otherwise take the scan_in buffer out again
  $buffer setDoNotTouch 1

  # scan out
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  while 1 {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    set input [expr {$driver eq "" ? "NULL" : [$driver findITerm A]}]
    if {$input eq "NULL"} {
      error "scan: scan_out\[$chain\] is not driven through a buffer from a tie cell"
    }
    set net [$input getNet]
    set source ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set source [$pin getInst]
      }
    }
    if {$source ne "" && [[$source getMaster] getName] eq $low_name} {
      break
    }
  }
  $input disconnect
  $input connect $data
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $source
    odb::dbNet_destroy $net
  }

  set path [lindex $chains $chain]
  lappend summary [format "%5d %5d %7d %9.0f  %s  %s" $chain [llength $path] [expr {$lockups - $chain_lockups}] \
    [expr {double($wire) / [$block getDbUnitsPerMicron]}] [[lindex $path 0 0] getName] [[lindex $path end 0] getName]]
}

# report
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain flops lockups   wire_um  first  last"
puts $report [join $summary \n]
close $report
set lengths [lmap path $chains {llength $path}]
puts "scan: $chain_count chains of [join $lengths {, }] flops, lockup latches: $lockups"
