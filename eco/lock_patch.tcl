set block [ord::get_db_block]
set ::eco_nets {}
set ::eco_endpoints {}
set ::eco_used {}
set ::eco_scan {}
set ::eco_scan_endpoints {}

source [file join [file dirname [info script]] spare_wiring.tcl]

# the change lies in the register file, so its gates come from the control
# groups and its flop from the register file's own spare flops
set ::spare_free [free_spares control]
set ::function_group [dict create]

# lookups by structure
# the register file's decode is found by what its gates take: each gate is
# named by its kind and the sources of its inputs behind buffers and delay
# cells, so the search does not depend on the names that synthesis gave.
proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco: no port $port"
  }
  return [$bterm getNet]
}

proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}]
}

proc input_sources {inst} {
  return [lsort [lmap iterm [input_iterms $inst] {behind_repair [$iterm getNet]}]]
}

proc find_gate {master_pattern sources location} {
  set wanted [lsort $sources]
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $master_pattern [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    if {[input_sources $inst] ne $wanted} {
      continue
    }
    set gap [distance $location [location_of $inst]]
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco: no $master_pattern gate of [lmap net $sources {$net getName}]"
  }
  return $best
}

proc is_sequential {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" || [string match scan_lockup_* [$inst getName]]}]
}

# nets of a cone back from a net, through gates, up to registers and ports
proc fanin_nets {net depth} {
  set found [dict create $net 1]
  set level [list $net]
  for {set step 0} {$step < $depth && [llength $level]} {incr step} {
    set next {}
    foreach current $level {
      set driver [driver_of $current]
      if {$driver eq "" || [is_sequential $driver] || [[$driver getMaster] getType] ne "CORE"} {
        continue
      }
      foreach iterm [input_iterms $driver] {
        set input [$iterm getNet]
        if {![dict exists $found $input]} {
          dict set found $input 1
          lappend next $input
        }
      }
    }
    set level $next
  }
  return [dict keys $found]
}

# registers that a net reaches forward through gates
proc fanout_registers {net depth} {
  set registers [dict create]
  set seen [dict create $net 1]
  set level [list $net]
  for {set step 0} {$step < $depth && [llength $level]} {incr step} {
    set next {}
    foreach current $level {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_sequential $load] || [[$load getMaster] getType] ne "CORE"} {
          dict set registers $load 1
          continue
        }
        set output [[output_iterm $load] getNet]
        if {$output ne "NULL" && ![dict exists $seen $output]} {
          dict set seen $output 1
          lappend next $output
        }
      }
    }
    set level $next
  }
  return [dict keys $registers]
}

proc reaches {net target depth} {
  return [expr {$target in [fanin_nets $net $depth]}]
}

proc loads_behind_repair {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_repair [$iterm getInst]]} {
      set found [concat $found [loads_behind_repair [output_net [$iterm getInst]]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

proc bit {name index} {
  return "$name\[$index\]"
}

# write data, strobes and addresses are taken at the deepest net of their
# input's buffer and delay tree, where hold repair has already delayed them
proc delayed_input {port location} {
  set level [list [port_net $port]]
  set deepest {}
  while {[llength $level]} {
    set deepest $level
    set next {}
    foreach net $level {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_repair [$iterm getInst]]} {
          lappend next [output_net [$iterm getInst]]
        }
      }
    }
    set level $next
  }
  set best ""
  foreach net $deepest {
    set gap [distance $location [location_of [driver_of $net]]]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

set regs_place [centre [list [register {u_regs.centre_x[0]}] [register {u_regs.shift_ang[0]}] \
  [register {u_regs.s_axil_rdata[0]}] [register u_regs.write_ready]]]
set write_ready [output_net [register u_regs.write_ready]]
set awaddr [lmap index {2 3 4 5 6 7 8 9 10 11} {port_net [bit s_axil_awaddr $index]}]
set araddr [lmap index {2 3 4 5 6 7 8 9 10 11} {port_net [bit s_axil_araddr $index]}]
lassign $awaddr aw2 aw3 aw4 aw5 aw6 aw7 aw8 aw9 aw10 aw11
lassign $araddr ar2 ar3 ar4 ar5 ar6 ar7 ar8 ar9 ar10 ar11

# layout revision 0x03
# bit 0 of ID comes from a tie-low, which the layout shares with the other
# bits that read 0 and renamed after one of the gates it drives. The one
# tie cell in the cone of the read data register of bit 0 must be a
# tie-low, and one of its loads must lie in that cone and meet the ID
# decode there; that pin alone moves to a tie-high, or the revision bit was
# folded and no pin can be moved.
proc cone_ties {register} {
  set ties {}
  foreach net [fanin_nets [pin_net $register D] 16] {
    set driver [driver_of $net]
    if {$driver ne "" && [string match sg13g2_tie* [[$driver getMaster] getName]]
        && ![string match spare_* [$driver getName]]} {
      lappend ties $driver
    }
  }
  return $ties
}

set read0 [register {u_regs.s_axil_rdata[0]}]
set read1 [register {u_regs.s_axil_rdata[1]}]
set ties0 [cone_ties $read0]
set ties1 [cone_ties $read1]
if {[llength $ties0] != 1 || [[[lindex $ties0 0] getMaster] getName] ne "sg13g2_tielo"} {
  error "eco: the read data of ID bit 0 takes [llength $ties0] tie cells ([lmap tie $ties0 {$tie getName}]), not one tie-low"
}
if {[llength $ties1] != 1 || [[[lindex $ties1 0] getMaster] getName] ne "sg13g2_tiehi"} {
  error "eco: the read data of ID bit 1 takes [llength $ties1] tie cells, not one tie-high"
}
set revision_low [lindex $ties0 0]
set revision_net [[output_iterm $revision_low] getNet]
set read0_cone [fanin_nets [pin_net $read0 D] 16]
set revision_loads {}
foreach iterm [$revision_net getITerms] {
  if {[$iterm isInputSignal] && [output_net [$iterm getInst]] in $read0_cone} {
    lappend revision_loads $iterm
  }
}
if {[llength $revision_loads] != 1} {
  error "eco: [llength $revision_loads] loads of the tie net of ID bit 0 lie in the read data of bit 0"
}
set revision_pin [lindex $revision_loads 0]
set revision_gate [$revision_pin getInst]
set decode_net [[partner $revision_pin] getNet]
if {![string match sg13g2_a22oi_* [[$revision_gate getMaster] getName]]
    || [lsearch -exact [fanin_nets $decode_net 8] $ar2] < 0} {
  error "eco: the tie of ID bit 0 does not meet the read address decode at [$revision_gate getName]"
}
set revision_sharing [expr {[llength [$revision_net getITerms]] - 2}]
puts "eco: ID bit 0 reads the tie-low [$revision_low getName] on [$revision_net getName] at [$revision_gate getName]/[[$revision_pin getMTerm] getName] with the ID decode, a net shared with $revision_sharing other pins"

# set-up lock register
# the spare flop of the register file nearest the logic that it joins,
# counting the way to the nearest ungated ctl_clk leaf with room
set control_leaf {^clknet_leaf_[0-9]+_ctl_clk$}
set core_leaf {^clknet_leaf_[0-9]+_clk$}
set ::core_leaf $core_leaf
set ::control_leaf $control_leaf

proc ungated_leaf {location} {
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp $::control_leaf [$net getName]] || ![has_room $net] || [net_root $net] ne "ctl_clk"} {
      continue
    }
    set gap [distance $location [location_of [driver_of $net]]]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco: no ungated ctl_clk leaf with room"
  }
  return [list $best $best_distance]
}

set lock_place [centre [list [register {u_regs.centre_x[0]}] [register {u_regs.shift_ang[0]}] $read0 $revision_gate]]
set best ""
foreach flop [dict get $::spare_free flop] {
  if {![string match spare_regs_* [$flop getName]]} {
    continue
  }
  lassign [ungated_leaf [location_of $flop]] leaf leaf_distance
  set cost [expr {[distance [location_of $flop] $lock_place] + $leaf_distance}]
  if {$best eq "" || $cost < $best_cost} {
    set best [list $flop $leaf $leaf_distance]
    set best_cost $cost
  }
}
if {$best eq ""} {
  error "eco: no free spare flop of the register file"
}
lassign $best lock_flop lock_leaf lock_leaf_distance
dict set ::spare_free flop [lsearch -all -inline -not -exact [dict get $::spare_free flop] $lock_flop]
lappend ::eco_used [list $lock_flop flop "LOCK.SETUP"]
connect_output $lock_flop [new_net u_regs.setup_lock]
lappend ::eco_endpoints $lock_flop
set lock [output_net $lock_flop]
puts "eco: LOCK.SETUP is [$lock_flop getName], clocked from [$lock_leaf getName], [microns $lock_leaf_distance] um away"

set unlocked [use_gate inv $lock_place "lock inverted" u_regs.setup_unlocked [list A $lock]]

# set term
# the write slot of a control register at 0x034 with byte 0's bit 0 set,
# from the decode gates that the other registers share: the write fire,
# address bits 11:10 and 9:6 all low, and bit 3 low with bit 2 high
set write_fire [output_net [find_gate sg13g2_and3_* [list [port_net s_axil_awvalid] [port_net s_axil_wvalid] $write_ready] $regs_place]]
set write_low_window [output_net [find_gate sg13g2_nor2_* [list $aw10 $aw11] $regs_place]]
set write_low_bits [output_net [find_gate sg13g2_nor4_* [list $aw6 $aw7 $aw8 $aw9] $regs_place]]
set word_odd [find_gate sg13g2_nor2b_* [list $aw3 $aw2] $regs_place]
if {[behind_repair [pin_net $word_odd A]] ne $aw3 || [behind_repair [pin_net $word_odd B_N]] ne $aw2} {
  error "eco: [$word_odd getName] is not address bit 2 high with bit 3 low"
}
set write_bits [output_net $word_odd]
set write_bit4 [delayed_input {s_axil_awaddr[4]} $regs_place]
set write_bit5 [delayed_input {s_axil_awaddr[5]} $regs_place]
set strobe0 [delayed_input {s_axil_wstrb[0]} $regs_place]
set data0 [delayed_input {s_axil_wdata[0]} $regs_place]

set set_place [centre [list [driver_of $write_fire] [driver_of $write_low_window] [driver_of $write_low_bits] $word_odd]]
set slot_low [use_gate nand2 $set_place "LOCK set term" u_regs.lock_slot_low [list A $write_fire B $write_low_window]]
set word_low [use_gate nand2 $set_place "LOCK set term" u_regs.lock_word_low [list A $write_low_bits B $write_bits]]
set high_low [use_gate nand2 $set_place "LOCK set term" u_regs.lock_high_low [list A $write_bit4 B $write_bit5]]
set data_low [use_gate nand2 $set_place "LOCK set term" u_regs.lock_data_low [list A $strobe0 B $data0]]
set slot_word [use_gate nor2 $set_place "LOCK set term" u_regs.lock_slot_word [list A $slot_low B $word_low]]
set high_data [use_gate nor2 $set_place "LOCK set term" u_regs.lock_high_data [list A $high_low B $data_low]]
set next_low [use_gate a22oi $set_place "LOCK set term" u_regs.setup_lock_next_low \
  [list A1 $slot_word A2 $high_data B1 $lock B2 $lock]]
set next [use_gate inv $set_place "LOCK set term" u_regs.setup_lock_next [list A $next_low]]
reconnect $lock_flop D $next

# CENTRE and SHIFT write enables
# the decode nets that serve CENTRE and SHIFT and no other register, taken
# as far back as they go, are the enables that the lock cuts. Each must
# come from an AND of its terms (an and or nor gate), so that its high
# level is a write.
proc serves_only {net pattern depth} {
  set registers [fanout_registers $net $depth]
  foreach inst $registers {
    if {![regexp $pattern [$inst getName]]} {
      return 0
    }
  }
  return [expr {[llength $registers] > 0}]
}

set setup_pattern {^u_regs\.(centre|shift)_}
set setup_registers [lmap inst [$block getInsts] {expr {[regexp $setup_pattern [$inst getName]] ? $inst : [continue]}}]
set cone [dict create]
foreach inst $setup_registers {
  foreach net [fanin_nets [pin_net $inst D] 14] {
    dict set cone $net 1
  }
}
set candidates {}
foreach net [dict keys $cone] {
  set driver [driver_of $net]
  if {$driver eq "" || [is_sequential $driver] || [is_repair $driver]} {
    continue
  }
  if {[serves_only $net $setup_pattern 14]} {
    lappend candidates $net
  }
}
set enables {}
foreach net $candidates {
  set driver [driver_of $net]
  set inside 0
  foreach iterm [input_iterms $driver] {
    if {[behind_repair [$iterm getNet]] in $candidates} {
      set inside 1
    }
  }
  if {!$inside} {
    lappend enables $net
  }
}
set covered {}
foreach net $enables {
  set master [[[driver_of $net] getMaster] getName]
  if {![regexp {^sg13g2_(and|nor)[0-9]} $master]} {
    error "eco: CENTRE or SHIFT enable [$net getName] comes from $master, not an AND of its terms"
  }
  set covered [concat $covered [fanout_registers $net 14]]
}
if {[llength [lsort -unique $covered]] != [llength $setup_registers]} {
  error "eco: the enables [lmap net $enables {$net getName}] reach [llength [lsort -unique $covered]] of [llength $setup_registers] CENTRE and SHIFT registers"
}
foreach net $enables {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set place [centre [concat [list [driver_of $net]] [lmap iterm $loads {$iterm getInst}]]]
  set count [llength [fanout_registers $net 14]]
  set gated [use_gate mux2 $place "CENTRE, SHIFT enable" "[$net getName]_unlocked" [list S $net A0 $net A1 $unlocked]]
  foreach iterm $loads {
    reconnect [$iterm getInst] [[$iterm getMTerm] getName] $gated
  }
  set ::eco_endpoints [concat $::eco_endpoints [fanout_registers $gated 14]]
  puts "eco: [$net getName] enables $count CENTRE and SHIFT registers, now gated by the lock"
}

# reference window refusal
# the lock joins STATUS.READY where the write refusal takes it: the one
# gate behind STATUS.READY's repair cells that also takes the write
# address and reaches the window request
set ready [output_net [register u_bridge.status_ready]]
set window_request [register u_regs.window_request]
set refusals {}
foreach iterm [loads_behind_repair $ready] {
  set gate [$iterm getInst]
  if {[is_sequential $gate]} {
    continue
  }
  set cone [fanin_nets [output_net $gate] 6]
  if {$aw10 in $cone && $window_request in [fanout_registers [output_net $gate] 10]} {
    lappend refusals $iterm
  }
}
if {[llength $refusals] != 1} {
  error "eco: STATUS.READY enters [llength $refusals] write refusals"
}
set refusal [lindex $refusals 0]
set refusal_gate [$refusal getInst]
set ready_net [$refusal getNet]
set ready_low [use_gate nand2 [location_of $refusal_gate] "window refusal" u_regs.window_ready_locked_low \
  [list A $ready_net B $unlocked]]
set ready_locked [use_gate inv [location_of $refusal_gate] "window refusal" u_regs.window_ready_unlocked [list A $ready_low]]
reconnect $refusal_gate [[$refusal getMTerm] getName] $ready_locked
foreach inst [fanout_registers $ready_locked 10] {
  lappend ::eco_endpoints $inst
}
puts "eco: window writes refused at [$refusal_gate getName]/[[$refusal getMTerm] getName] while the lock is set"

# read data of bit 0
# the term of 0x034 joins the read value at the first o21ai on the way
# from the read data register to ID's tie, ahead of its read-accept input
proc path_to {net target depth} {
  if {$net eq $target} {
    return [list]
  }
  set driver [driver_of $net]
  if {$depth == 0 || $driver eq "" || [is_sequential $driver]} {
    return none
  }
  foreach iterm [input_iterms $driver] {
    set rest [path_to [$iterm getNet] $target [expr {$depth - 1}]]
    if {$rest ne "none"} {
      return [concat [list $iterm] $rest]
    }
  }
  return none
}

set path [path_to [pin_net $read0 D] $revision_net 16]
if {$path eq "none"} {
  error "eco: no path from [$read0 getName] to the ID tie"
}
set value_pin ""
foreach iterm $path {
  if {[string match sg13g2_o21ai_* [[[$iterm getInst] getMaster] getName]]
      && [[$iterm getMTerm] getName] in {A1 A2}} {
    set value_pin $iterm
    break
  }
}
if {$value_pin eq ""} {
  error "eco: no o21ai between [$read0 getName] and the ID tie"
}
set value_gate [$value_pin getInst]
set value [$value_pin getNet]

set read_low_window [output_net [find_gate sg13g2_nor2_* [list $ar10 $ar11] $regs_place]]
set read_high_bits [output_net [find_gate sg13g2_or4_* [list $ar6 $ar7 $ar8 $ar9] $regs_place]]
set read_low_bit3 [output_net [find_gate sg13g2_nor2_* [list $read_high_bits $ar3] $regs_place]]
set read_bits_low [output_net [find_gate sg13g2_nand2_* [list $read_low_bit3 $ar2] $regs_place]]
set read_bit4 [delayed_input {s_axil_araddr[4]} $regs_place]
set read_bit5 [delayed_input {s_axil_araddr[5]} $regs_place]

set read_place [centre [list $value_gate $read0 [driver_of $read_bits_low] [driver_of $read_low_window]]]
set read_high_low [use_gate nand2 $read_place "LOCK read" u_regs.lock_read_high_low [list A $read_bit4 B $read_bit5]]
set read_word [use_gate nor2 $read_place "LOCK read" u_regs.lock_read_word [list A $read_bits_low B $read_high_low]]
set read_window_low [use_gate a22oi $read_place "LOCK read" u_regs.lock_read_window_low \
  [list A1 $read_low_window A2 $lock B1 $read_low_window B2 $lock]]
set read_window_lock [use_gate inv $read_place "LOCK read" u_regs.lock_read_window [list A $read_window_low]]
set read_value_low [use_gate a22oi $read_place "LOCK read" u_regs.read_value0_low \
  [list A1 $read_word A2 $read_window_lock B1 $value B2 $value]]
set read_value [use_gate inv $read_place "LOCK read" u_regs.read_value0 [list A $read_value_low]]
reconnect $value_gate [[$value_pin getMTerm] getName] $read_value
lappend ::eco_endpoints $read0
puts "eco: LOCK read into [$value_gate getName]/[[$value_pin getMTerm] getName] on the way to [$read0 getName]"

# revision bit 0 to 1
# the pin of bit 0 leaves the shared tie-low for the tie-high of bit 1. A
# spare tie-high would serve as well, but it drives nothing in release
# 3.0's layout, and connecting it counts as a cell added.
set revision_high [lindex $ties1 0]
set high_net [[output_iterm $revision_high] getNet]
reconnect $revision_gate [[$revision_pin getMTerm] getName] $high_net
puts "eco: ID bit 0's pin [$revision_gate getName]/[[$revision_pin getMTerm] getName] moved from [$revision_net getName] of [$revision_low getName] to [$high_net getName] of [$revision_high getName], bit 1's tie-high"

# clock, reset and scan enable of the lock
# the leaf chosen above, the nearest reset net of the control domain and
# the nearest scan enable net, each with room under the fanout limit of 8
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}
set core_reset [net_root [pin_net [register u_bridge.status_ready] RESET_B]]
set control_reset [net_root [pin_net [register {u_regs.centre_x[0]}] RESET_B]]
if {$core_reset eq $control_reset || $core_reset eq "" || $control_reset eq ""} {
  error "eco: core and control resets not told apart ($core_reset, $control_reset)"
}
set place [location_of $lock_flop]
reconnect $lock_flop CLK $lock_leaf
reconnect $lock_flop RESET_B [nearest_net $flops RESET_B $place [list same_root $control_reset]]
reconnect $lock_flop SCE [nearest_net $flops SCE $place [list same_root scan_en]]
puts "eco: [$lock_flop getName] reset from [[pin_net $lock_flop RESET_B] getName] ($control_reset), scan enable [[pin_net $lock_flop SCE] getName]"

# scan chain
# the lock goes between the nearest pair of ctl_clk flops of a chain, so
# that no new change between the clock trees is made, and the chains are
# then balanced with moves of core flops
set before [lengths [scan_chains]]
set best ""
foreach elements [scan_chains] index {0 1 2 3 4 5 6 7} {
  foreach {previous following} [pairs $elements $control_leaf] {
    set gap [distance $place [location_of $previous]]
    if {$best eq "" || $gap < $best_distance} {
      set best [list $previous $following $index]
      set best_distance $gap
    }
  }
}
if {$best eq ""} {
  error "eco: no chain holds two ctl_clk flops in a row"
}
lassign $best previous following index
stitch $lock_flop $previous $following
lappend ::eco_scan [format "%s into chain %d after %s, before %s, %s um away" [$lock_flop getName] $index \
  [$previous getName] [$following getName] [microns $best_distance]]
set chains [balance_chains]
puts "eco: scan chain lengths $before before, [lengths $chains] after"
foreach line $::eco_scan {
  puts "eco: $line"
}

report_spares $::env(RESULTS_DIR)/spare_use.txt
set ::eco_nets [lsort -unique $::eco_nets]
puts "eco: [llength $::eco_used] spare cells used, [llength $::eco_nets] nets touched"
