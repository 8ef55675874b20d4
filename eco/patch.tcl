set block [ord::get_db_block]
set db [ord::get_db]
set ::eco_cells {}
set ::eco_nets {}
set ::eco_endpoints {}

# lookups
source [file join [file dirname [info script]] lookup.tcl]

# new cells are put at a point beside the logic they join, and the stage
# legalizes them into free sites
proc new_cell {master name location} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} {
    error "eco: cannot create $name"
  }
  $cell setLocation {*}$location
  $cell setPlacementStatus PLACED
  lappend ::eco_cells $cell
  return $cell
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  lappend ::eco_nets $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::eco_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::eco_nets $net
}

# a gate whose output gets a new net of its own, named as the gate
# without the prefix
proc gate {master name location inputs} {
  set cell [new_cell $master $name $location]
  foreach {pin net} $inputs {
    connect $cell $pin $net
  }
  set net [new_net [string map {.eco_ .} $name]]
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  return $net
}

# refused last beat
# s_axis_tvalid, s_axis_tlast and line 127 while s_axis_tready is low
set last_line [register u_writer.last_line]
set writer_place [centre [list $last_line]]
set beat_valid [input_net s_axis_tvalid]
set beat_last [input_net s_axis_tlast]
set beat_ready [output_source_net s_axis_tready]
set offered [gate sg13g2_nand3_1 u_writer.eco_last_beat_offered $writer_place \
  [list A $beat_valid B $beat_last C [output_net $last_line]]]
set refused_near [gate sg13g2_nor2_1 u_writer.eco_last_beat_refused $writer_place \
  [list A $offered B $beat_ready]]

# the flag crosses the die to the bridge, about 1.7 mm, so the writer drives
# it through a buffer of its own, and the long net does not pull the new
# cells at its ends towards each other
set refused [gate sg13g2_buf_4 u_writer.eco_last_beat_waiting $writer_place \
  [list A $refused_near]]
set ::eco_far_nets [list $refused]

# publish cycles of the bridge
# slot or control quiet, from the phase registers
set recent_active [output_net [register u_bridge.recent_active]]
set older_active [output_net [register u_bridge.older_active]]
set recent_toggle [output_net [register u_bridge.recent_toggle]]
set older_toggle [output_net [register u_bridge.older_toggle]]
set history [output_net [register {u_bridge.history[1]}]]
set status_busy [register u_bridge.status_busy]
set bridge_place [centre [list $status_busy [register u_bridge.recent_active]]]
set same_phase [gate sg13g2_xnor2_1 u_bridge.eco_same_phase $bridge_place \
  [list A $recent_toggle B $older_toggle]]
set slot [gate sg13g2_and3_1 u_bridge.eco_slot $bridge_place \
  [list A $recent_active B $older_active C $same_phase]]
set inactive [gate sg13g2_nor2_1 u_bridge.eco_inactive $bridge_place \
  [list A $recent_active B $older_active]]
set publish [gate sg13g2_a21o_1 u_bridge.eco_publish $bridge_place \
  [list A1 $history A2 $inactive B1 $slot]]

# status copy
# a scan flop with the reset of the other status copies, its next state
# held outside publish cycles by a mux
set waiting [new_cell sg13g2_sdfrbpq_1 {u_bridge.status_waiting$_DFFE_PP0P_} $bridge_place]
set waiting_q [new_net u_bridge.status_waiting]
connect $waiting Q $waiting_q
set waiting_next [gate sg13g2_mux2_1 u_bridge.eco_status_waiting_next $bridge_place \
  [list A0 $waiting_q A1 $refused S $publish]]
connect $waiting D $waiting_next
connect $waiting RESET_B [net_with_room u_bridge.* RESET_B $bridge_place]
connect $waiting SCE [net_with_room u_bridge.* SCE $bridge_place]

# read decode
# words 0x000 (ID) and 0x002 (STATUS), where the read data register takes
# the register map: read_ready and s_axil_arvalid, and no window access
# that ends in the same cycle (under way while the core is in reset, or
# done) to overwrite it
set read_ready [output_net [register u_regs.read_ready]]
set window_busy [output_net [register u_regs.window_busy]]
set core_ready [output_net [register u_bridge.core_ready]]
set window_done [output_net [register u_bridge.window_done]]
set rdata_low [lmap bit {0 1 2 3 4 5 6 7} {register "u_regs.s_axil_rdata\[$bit\]"}]
set regs_place [centre $rdata_low]
set address [lmap bit {2 3 4 5 6 7 8 9 10 11} {input_net "s_axil_araddr\[$bit\]"}]
lassign $address a2 a3 a4 a5 a6 a7 a8 a9 a10 a11
set low_clear [gate sg13g2_nor4_1 u_regs.eco_address_low_clear $regs_place \
  [list A $a4 B $a5 C $a6 D $a7]]
set high_clear [gate sg13g2_nor4_1 u_regs.eco_address_high_clear $regs_place \
  [list A $a8 B $a9 C $a10 D $a11]]
set issued [gate sg13g2_and4_1 u_regs.eco_read_issued $regs_place \
  [list A $low_clear B $high_clear C $read_ready D [input_net s_axil_arvalid]]]
set window_waits [gate sg13g2_nor2b_1 u_regs.eco_window_waits $regs_place \
  [list A $window_done B_N $core_ready]]
set window_quiet [gate sg13g2_nand2b_1 u_regs.eco_window_quiet $regs_place \
  [list A_N $window_waits B $window_busy]]
set even_free [gate sg13g2_nor2b_1 u_regs.eco_read_even_free $regs_place \
  [list A $a2 B_N $window_quiet]]
set even_word [gate sg13g2_and2_1 u_regs.eco_read_even_word $regs_place \
  [list A $issued B $even_free]]
set read_id [gate sg13g2_nor2b_1 u_regs.eco_read_id $regs_place \
  [list A $a3 B_N $even_word]]
set read_status [gate sg13g2_and2_1 u_regs.eco_read_status $regs_place \
  [list A $a3 B $even_word]]

# revision and WAITING into the read data
# each bit's next state gains its term, since release 1.1 reads 0 there
# for both words. One tie cell a bit, so that a metal-only change can set
# the revision.
set revision 0x01
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [lindex $rdata_low $bit]
  set place [centre [list $flop]]
  set next [pin_net $flop D]
  if {$bit == 5} {
    set next [gate sg13g2_a21o_1 u_regs.eco_status_waiting_bit $place \
      [list A1 $read_status A2 $waiting_q B1 $next]]
  }
  if {($revision >> $bit) & 1} {
    set tie [new_cell sg13g2_tiehi "u_regs.u_revision.u_bit$bit" $place]
    set tie_pin L_HI
  } else {
    set tie [new_cell sg13g2_tielo "u_regs.u_revision.u_bit$bit" $place]
    set tie_pin L_LO
  }
  set tie_net [new_net "u_regs.revision\\\[$bit\\\]"]
  connect $tie $tie_pin $tie_net
  set next [gate sg13g2_a21o_1 "u_regs.eco_revision_bit$bit" $place \
    [list A1 $read_id A2 $tie_net B1 $next]]
  connect $flop D $next
  lappend ::eco_endpoints $flop
}
lappend ::eco_endpoints $waiting

# scan chains
set next_element [dict create]
foreach inst [$block getInsts] {
  foreach pin {SCD D} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ($pin eq "D" && ![string match scan_lockup_* [$inst getName]])} {
      continue
    }
    if {$pin eq "D" || [$iterm getNet] ne "NULL"} {
      dict set next_element [scan_source [$iterm getNet]] [list $inst $iterm]
      break
    }
  }
}

set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
  set element "scan_in\[$chain\]"
  set flops {}
  while {[dict exists $next_element $element]} {
    lassign [dict get $next_element $element] element iterm
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend flops $element
    }
  }
  lappend chains $flops
}
set lengths [lmap flops $chains {llength $flops}]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "eco: scan chain lengths $lengths"

# the new flop goes after the nearest flop of a shortest chain whose next
# element is also a flop on an ungated leaf of clk
lassign $bridge_place wx wy
set best ""
set best_distance 0
foreach flops $chains {
  if {[llength $flops] != $shortest} {
    continue
  }
  foreach flop [lrange $flops 0 end-1] following [lrange $flops 1 end] {
    if {![string match clknet_leaf_*_clk [[pin_net $flop CLK] getName]]
        || ![string match clknet_leaf_*_clk [[pin_net $following CLK] getName]]} {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $wx) + abs($fy - $wy)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $flop $following]
      set best_distance $distance
    }
  }
}
if {$best eq ""} {
  error "eco: no place in a shortest scan chain"
}
lassign $best previous following
set scan_net [pin_net $following SCD]
connect $waiting SCD $scan_net
connect $following SCD $waiting_q
puts "eco: [$waiting getName] stitched between [$previous getName] and [$following getName]"

# clock
# the nearest leaf buffer of clk that has room under the fanout limit
set best ""
set best_distance 0
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_clk [$net getName]] || [llength [$net getITerms]] > 8} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] bx by
      set distance [expr {abs($bx - $wx) + abs($by - $wy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
}
if {$best eq ""} {
  error "eco: no leaf of clk with room"
}
connect $waiting CLK $best
puts "eco: [$waiting getName] clocked from [$best getName], [expr {$best_distance / 1000.0}] um away"

# places
# each new cell is put at the centre of the cells it is wired to, leaving
# out the nets of clock, reset and scan enable, whose cells lie far apart.
# Two rounds let the new cells that join only each other follow the rest.
for {set round 0} {$round < 2} {incr round} {
  foreach cell $::eco_cells {
    set neighbours {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 12
          || $net in $::eco_far_nets} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $cell} {
          lappend neighbours [$other getInst]
        }
      }
    }
    if {[llength $neighbours]} {
      $cell setLocation {*}[centre $neighbours]
    }
  }
}

set ::eco_nets [lsort -unique $::eco_nets]
puts "eco: [llength $::eco_cells] cells added, [llength $::eco_nets] nets touched"
