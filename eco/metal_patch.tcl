set block [ord::get_db_block]
set ::eco_nets {}
set ::eco_endpoints {}
set ::eco_used {}
set ::eco_scan {}
set ::eco_scan_endpoints {}

# lookups
source [file join [file dirname [info script]] lookup.tcl]

proc location_of {inst} {
  return [$inst getLocation]
}

proc distance {from to} {
  lassign $from fx fy
  lassign $to tx ty
  return [expr {abs($fx - $tx) + abs($fy - $ty)}]
}

proc microns {dbu} {
  return [format %.1f [expr {$dbu / 1000.0}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_repair {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

# the net behind buffers and delay cells of repair
proc behind_repair {net} {
  while {[set driver [driver_of $net]] ne "" && [is_repair $driver]} {
    set net [pin_net $driver A]
  }
  return $net
}

# source of a net through buffers and inverters: a register, a gate or a port
proc net_root {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return [$driver getName]
    }
    set net [pin_net $driver A]
  }
}

proc loads_of {net master_pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $master_pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend found $iterm
    }
  }
  return $found
}

# the pin that an a22oi ANDs with the given one
proc partner {iterm} {
  set pairs {A1 A2 A2 A1 B1 B2 B2 B1}
  set pin [[$iterm getMTerm] getName]
  return [[$iterm getInst] findITerm [dict get $pairs $pin]]
}

# wiring
# every net whose pins change is routed again
# spare cells and release 1.2's patch cells are marked dont_touch, which
# is lifted for the change and put back after it. So are the tie nets of
# the register file's spare flops.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::eco_nets $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend ::eco_nets $net
}

proc connect_output {inst net} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  [output_iterm $inst] connect $net
  $inst setDoNotTouch $held
  lappend ::eco_nets $net
}

proc disconnect_output {inst} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [output_iterm $inst]
  lappend ::eco_nets [$iterm getNet]
  $iterm disconnect
  $inst setDoNotTouch $held
}

# the database keeps the brackets of a name escaped
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [string map [list \[ \\\[ \] \\\]] $name]]
  if {$net eq "NULL"} {
    error "eco: net $name exists"
  }
  lappend ::eco_nets $net
  return $net
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: [$inst getName] has no output"
}

# spare cells
# the change lies in the control unit, so its cells come from the control
# groups, and its flops also from the register file's spare flops where
# the layout has them. Each is taken from the nearest group that still has
# a free cell of its kind, measured from the logic that it joins. A function
# with a new register takes its other cells from the register's group where
# that has them, so that the function's wiring stays short.
set ::spare_free [free_spares control]
set ::function_group [dict create]

proc group_of {inst} {
  regexp {^(spare_[a-z]+_[0-9]+)_} [$inst getName] -> group
  return $group
}

proc spare {kind location function} {
  set best ""
  set best_distance 0
  foreach inst [dict get $::spare_free $kind] {
    set gap [distance $location [location_of $inst]]
    if {[dict exists $::function_group $function] && [group_of $inst] eq [dict get $::function_group $function]} {
      set gap -1
    }
    if {$best eq "" || $gap < $best_distance} {
      set best $inst
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind in the control groups"
  }
  set free [dict get $::spare_free $kind]
  dict set ::spare_free $kind [lsearch -all -inline -not -exact $free $best]
  lappend ::eco_used [list $best $kind $function]
  return $best
}

# a spare gate with its inputs moved off the group's tie net, and its
# output on a new net of the given name or on a given net
proc use_gate {kind location function output inputs} {
  set cell [spare $kind $location $function]
  foreach {pin net} $inputs {
    reconnect $cell $pin $net
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal] && [string match spare_*_low [[$iterm getNet] getName]]} {
      error "eco: [$cell getName]/[[$iterm getMTerm] getName] is still tied"
    }
  }
  if {![string match *_p_odb__dbNet $output]} {
    set output [new_net $output]
  }
  connect_output $cell $output
  return $output
}

proc use_flop {location function q_name} {
  set flop [spare flop $location $function]
  dict set ::function_group $function [group_of $flop]
  connect_output $flop [new_net $q_name]
  lappend ::eco_endpoints $flop
  return $flop
}

# shared signals
# publish and slot are the nets that release 1.2 built from the phase
# registers; the refused-beat flag and its STATUS copy are release 1.2's too
proc named_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

set publish [named_net u_bridge.publish]
set slot [named_net u_bridge.slot]
set flag [named_net u_writer.last_beat_waiting]
set copy [output_net [register u_bridge.status_waiting]]

set status0 [register {u_seq.irq_status[0]}]
set status1 [register {u_seq.irq_status[1]}]
set enable0 [register {u_regs.irq_enable[0]}]
set enable1 [register {u_regs.irq_enable[1]}]
set clear0 [register {u_regs.irq_clear[0]}]
set clear1 [register {u_regs.irq_clear[1]}]
set irq_flop [register u_seq.irq]
set read2 [register {u_regs.s_axil_rdata[2]}]

# write data bit 2
# the deepest net of the input's buffer and delay tree, where the hold
# repair of the control registers has already delayed it
proc delayed_input {port location} {
  set level [list [[[ord::get_db_block] findBTerm $port] getNet]]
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

# new registers
# the bit first, then its history, the enable and the W1C request, each
# from the nearest group whose flop is still free
set status_place [centre [list $status0 $status1]]
set enable_place [centre [list $enable0 $enable1]]
set clear_place [centre [list $clear0 $clear1]]
set status2 [use_flop $status_place "IRQ_STATUS.WAITING" {u_seq.irq_status[2]}]
set seen [use_flop [centre [list [register u_bridge.status_waiting]]] "flag history" u_seq.waiting_seen]
set enable2 [use_flop $enable_place "IRQ_ENABLE bit 2" {u_regs.irq_enable[2]}]
set clear2 [use_flop $clear_place "W1C request" {u_regs.irq_clear[2]}]
set status2_q [output_net $status2]
set seen_q [output_net $seen]
set enable2_q [output_net $enable2]
set clear2_q [output_net $clear2]

set regs_place [centre [list $enable0 $enable1 $clear0 $clear1]]
set write_bit2 [delayed_input {s_axil_wdata[2]} $regs_place]

# IRQ_STATUS bit 2
# set at a publish edge by a rise of the flag in this cycle or the one
# before, held otherwise, cleared by the request in a slot
reconnect $seen D $flag

set copy_low [use_gate inv $status_place "IRQ_STATUS.WAITING" u_seq.status_waiting_low [list A $copy]]
set rise [use_gate mux2 $status_place "IRQ_STATUS.WAITING" u_seq.waiting_rise \
  [list A0 $flag A1 $copy_low S $seen_q]]
set keep [use_gate nand2 $status_place "IRQ_STATUS.WAITING" u_seq.waiting_kept \
  [list A $slot B $clear2_q]]
set next_low [use_gate a22oi $status_place "IRQ_STATUS.WAITING" u_seq.irq_status_next_low \
  [list A1 $publish A2 $rise B1 $status2_q B2 $keep]]
set next [use_gate inv $status_place "IRQ_STATUS.WAITING" u_seq.irq_status_next [list A $next_low]]
reconnect $status2 D $next

# interrupt
# irq's next state is an inverter after the a22oi of bits 0 and 1; a NAND
# pair takes the inverter's place and adds bit 2
set pending [behind_repair [pin_net $irq_flop D]]
set inverter [driver_of $pending]
set none_pending [pin_net $inverter A]
set combine [driver_of $none_pending]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]
    || ![string match sg13g2_a22oi_* [[$combine getMaster] getName]]
    || [lsearch [lmap iterm [$combine getITerms] {$iterm getNet}] [output_net $status0]] < 0} {
  error "eco: irq's next state is not the expected inverted a22oi"
}
set irq_place [centre [list $irq_flop $inverter]]
set pair_low [use_gate nand2 $irq_place "interrupt" u_seq.irq_waiting_low \
  [list A $status2_q B $enable2_q]]
disconnect_output $inverter
use_gate nand2 $irq_place "interrupt" $pending [list A $none_pending B $pair_low]
lappend ::eco_endpoints $irq_flop

# read data bit 2
# the register map's decode of IRQ_STATUS and IRQ_ENABLE is taken from
# the a22oi that reads bit 0 of each, and bit 2's read value from the
# hold mux in front of the read data register
proc read_decode {register leave_out} {
  set found {}
  foreach iterm [loads_of [output_net $register] sg13g2_a22oi_*] {
    if {[[$iterm getInst] getName] ni $leave_out} {
      lappend found [[partner $iterm] getNet]
    }
  }
  if {[llength $found] != 1} {
    error "eco: [$register getName] feeds [llength $found] read gates"
  }
  return [lindex $found 0]
}

set status_decode [read_decode $status0 [list [$combine getName]]]
set enable_gate [driver_of [pin_net [driver_of [behind_repair [pin_net $enable0 D]]] A]]
set enable_decode [read_decode $enable0 [list [$combine getName] [$enable_gate getName]]]
if {$status_decode ne [read_decode $status1 [list [$combine getName]]]} {
  error "eco: IRQ_STATUS bits 0 and 1 are read through different decodes"
}

# from the register's D back through repair cells, release 1.2's revision
# gate and the o21ai of the window data to the hold mux
set net [pin_net $read2 D]
while {1} {
  set net [behind_repair $net]
  set driver [driver_of $net]
  set master [[$driver getMaster] getName]
  if {[string match u_regs.eco_revision_bit* [$driver getName]] || [string match sg13g2_o21ai_* $master]} {
    set net [pin_net $driver B1]
    continue
  }
  break
}
if {![string match sg13g2_a22oi_* $master]} {
  error "eco: no hold mux in front of [$read2 getName]"
}
set hold_mux $driver
set own ""
foreach iterm [$hold_mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] eq [output_net $read2]} {
    set own [[$iterm getMTerm] getName]
  }
}
set value_pin ""
foreach pin [expr {[string index $own 0] eq "A" ? {B1 B2} : {A1 A2}}] {
  set source [driver_of [[$hold_mux findITerm $pin] getNet]]
  if {$source ne "" && ![is_repair $source] && ![string match sg13g2_inv_* [[$source getMaster] getName]]} {
    set value_pin [$hold_mux findITerm $pin]
  }
}
if {$own eq "" || $value_pin eq ""} {
  error "eco: no read value at [$hold_mux getName]"
}
set value [$value_pin getNet]
set read_place [centre [list $hold_mux [driver_of $value]]]
set value_low [use_gate inv $read_place "read data bit 2" u_regs.read_value2_low [list A $value]]
set term_low [use_gate a22oi $read_place "read data bit 2" u_regs.read_waiting_low \
  [list A1 $status_decode A2 $status2_q B1 $enable_decode B2 $enable2_q]]
set value2 [use_gate nand2 $read_place "read data bit 2" u_regs.read_value2 [list A $value_low B $term_low]]
reconnect $hold_mux [[$value_pin getMTerm] getName] $value2
lappend ::eco_endpoints $read2

# IRQ_ENABLE bit 2
# bit 0's next state is an a22oi and an inverter: the register's own
# output ANDed with the hold term, or the write data
set enable_next [behind_repair [pin_net $enable0 D]]
set inverter [driver_of $enable_next]
if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
  error "eco: IRQ_ENABLE bit 0 takes no inverted next state"
}
set select ""
foreach iterm [loads_of [output_net $enable0] sg13g2_a22oi_*] {
  if {[output_net [$iterm getInst]] eq [pin_net $inverter A]} {
    set select [[partner $iterm] getNet]
  }
}
if {$select eq ""} {
  error "eco: no hold term in IRQ_ENABLE bit 0's next state"
}

set enable2_next [use_gate mux2 $enable_place "IRQ_ENABLE bit 2" u_regs.irq_enable_next \
  [list A0 $write_bit2 A1 $enable2_q S $select]]
reconnect $enable2 D $enable2_next

# W1C request, IRQ_STATUS bit 2
# the enable shared by the next states of request bits 0 and 1
set gate0 [driver_of [behind_repair [pin_net $clear0 D]]]
set gate1 [driver_of [behind_repair [pin_net $clear1 D]]]
set inputs0 [lmap iterm [$gate0 getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
set inputs1 [lmap iterm [$gate1 getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
set shared {}
foreach net $inputs0 {
  if {$net in $inputs1} {
    lappend shared $net
  }
}
if {[llength $shared] != 1 || [[$gate0 getMaster] getName] ne "sg13g2_and2_1"} {
  error "eco: request bits 0 and 1 share [llength $shared] enables"
}
set clear_enable [lindex $shared 0]

set request_low [use_gate nand2 $clear_place "W1C request" u_regs.irq_clear_next_low \
  [list A $clear_enable B $write_bit2]]
set request [use_gate inv $clear_place "W1C request" u_regs.irq_clear_next [list A $request_low]]
reconnect $clear2 D $request

# layout revision 0x02
# a bit whose tie cell has the wrong value swaps tie cells with another
# such bit, so that every tie cell still drives one gate. A bit that reads
# 1 opens a path from the read address ports to its read data register,
# which needs the hold delay that the bit reading 1 before was given, so
# the two bits also swap the repair cells in front of their registers.
proc repair_chain {flop} {
  set cells {}
  set net [pin_net $flop D]
  while {[set driver [driver_of $net]] ne "" && [is_repair $driver]} {
    set cells [linsert $cells 0 $driver]
    set net [pin_net $driver A]
  }
  return [list $net $cells]
}

proc swap_repair {first second} {
  lassign [repair_chain $first] first_top first_cells
  lassign [repair_chain $second] second_top second_cells
  set first_bottom [pin_net $first D]
  set second_bottom [pin_net $second D]
  if {[llength $second_cells]} {
    reconnect [lindex $second_cells 0] A $first_top
    reconnect $first D $second_bottom
  } else {
    reconnect $first D $first_top
  }
  if {[llength $first_cells]} {
    reconnect [lindex $first_cells 0] A $second_top
    reconnect $second D $first_bottom
  } else {
    reconnect $second D $second_top
  }
  puts "eco: [llength $second_cells] repair cells now before [$first getName], [llength $first_cells] before [$second getName]"
}

set revision 0x02
set wrong {}
for {set bit 0} {$bit < 8} {incr bit} {
  set tie [find_inst "u_regs.u_revision.u_bit$bit"]
  set high [string match *tiehi [[$tie getMaster] getName]]
  if {$high != (($revision >> $bit) & 1)} {
    lappend wrong $bit $tie $high
  }
}
set highs [lmap {bit tie high} $wrong {expr {$high ? [list $bit $tie] : [continue]}}]
set lows [lmap {bit tie high} $wrong {expr {$high ? [continue] : [list $bit $tie]}}]
if {[llength $highs] != [llength $lows]} {
  error "eco: revision $revision needs [llength $highs] tie-lows and [llength $lows] tie-highs"
}
foreach high_entry $highs low_entry $lows {
  lassign $high_entry high_bit high
  lassign $low_entry low_bit low
  set high_net [[output_iterm $high] getNet]
  set low_net [[output_iterm $low] getNet]
  disconnect_output $high
  disconnect_output $low
  connect_output $high $low_net
  connect_output $low $high_net
  puts "eco: [$high getName] now drives [$low_net getName], [$low getName] drives [$high_net getName]"
  set high_flop [register "u_regs.s_axil_rdata\[$high_bit\]"]
  set low_flop [register "u_regs.s_axil_rdata\[$low_bit\]"]
  swap_repair $high_flop $low_flop
  lappend ::eco_endpoints $high_flop $low_flop
}

# clock, reset and scan enable of the new registers
# each takes the nearest leaf of its own clock, the nearest reset net of
# its own domain and the nearest scan enable net, each with room under the
# fanout limit of 8
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}

proc has_room {net} {
  return [expr {[llength [$net getITerms]] <= 8}]
}

proc nearest_net {flops pin location accept} {
  set best ""
  set best_distance 0
  set seen [dict create]
  foreach inst $flops {
    set net [pin_net $inst $pin]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {![has_room $net] || ![{*}$accept $net]} {
      continue
    }
    set gap [distance $location [location_of $inst]]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco: no $pin net with room"
  }
  return $best
}

proc nearest_leaf {pattern location} {
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {![regexp $pattern [$net getName]] || ![has_room $net]} {
      continue
    }
    set gap [distance $location [location_of [driver_of $net]]]
    if {$best eq "" || $gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "eco: no leaf $pattern with room"
  }
  return [list $best $best_distance]
}

proc same_root {root net} {
  return [expr {[net_root $net] eq $root}]
}

# leaf nets of the two trees, buffered from the clock ports
set ::core_leaf {^clknet_leaf_[0-9]+_clk$}
set ::control_leaf {^clknet_leaf_[0-9]+_ctl_clk$}
set core_leaf $::core_leaf
set control_leaf $::control_leaf
set core_reset [net_root [pin_net $status0 RESET_B]]
set control_reset [net_root [pin_net $enable0 RESET_B]]
if {$core_reset eq $control_reset || $core_reset eq "" || $control_reset eq ""} {
  error "eco: core and control resets not told apart ($core_reset, $control_reset)"
}
set hookup [list $status2 $core_leaf $core_reset $seen $core_leaf $core_reset \
  $enable2 $control_leaf $control_reset $clear2 $control_leaf $control_reset]
foreach {flop leaves root} $hookup {
  set place [location_of $flop]
  lassign [nearest_leaf $leaves $place] clock clock_distance
  reconnect $flop CLK $clock
  reconnect $flop RESET_B [nearest_net $flops RESET_B $place [list same_root $root]]
  reconnect $flop SCE [nearest_net $flops SCE $place [list same_root scan_en]]
  puts "eco: [$flop getName] clocked from [$clock getName], [microns $clock_distance] um away"
}

# scan chains
# elements from each scan_in port on: flops, by their scan input, and
# lockup latches, by their data input
proc scan_chains {} {
  set next_element [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst findITerm SCD] ne "NULL"
        && [string match spare_*_low [[pin_net $inst SCD] getName]]} {
      continue
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      dict set next_element [scan_source [pin_net $inst SCD]] $inst
    } elseif {[string match scan_lockup_* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
      dict set next_element [scan_source [pin_net $inst D]] $inst
    }
  }
  set chains {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set element "scan_in\[$chain\]"
    set elements {}
    while {[dict exists $next_element $element]} {
      set element [dict get $next_element $element]
      lappend elements $element
    }
    lappend chains $elements
  }
  return $chains
}

proc is_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL"}]
}

proc flop_count {elements} {
  return [llength [lmap inst $elements {expr {[is_flop $inst] ? $inst : [continue]}}]]
}

proc on_leaf {inst pattern} {
  return [expr {[is_flop $inst] && [regexp $pattern [[pin_net $inst CLK] getName]]}]
}

proc lengths {chains} {
  return [lmap elements $chains {flop_count $elements}]
}

# consecutive flops of a chain on leaves of one clock
proc pairs {elements pattern} {
  set found {}
  foreach previous [lrange $elements 0 end-1] following [lrange $elements 1 end] {
    if {[on_leaf $previous $pattern] && [on_leaf $following $pattern]} {
      lappend found $previous $following
    }
  }
  return $found
}

proc stitch {flop previous following} {
  set scan_net [pin_net $following SCD]
  reconnect $flop SCD $scan_net
  reconnect $following SCD [output_net $flop]
  lappend ::eco_scan_endpoints $flop $following
}

# a new register goes between the nearest pair of flops on its clock's
# leaves, in whichever chain holds that pair
set before [lengths [scan_chains]]
foreach {flop pattern} [list $enable2 $control_leaf $clear2 $control_leaf $status2 $core_leaf $seen $core_leaf] {
  set chains [scan_chains]
  set best ""
  set best_distance 0
  foreach elements $chains index [lsearch -all $chains *] {
    foreach {previous following} [pairs $elements $pattern] {
      set gap [distance [location_of $flop] [location_of $previous]]
      if {$best eq "" || $gap < $best_distance} {
        set best [list $previous $following $index]
        set best_distance $gap
      }
    }
  }
  lassign $best previous following index
  stitch $flop $previous $following
  lappend ::eco_scan [format "%s into chain %d after %s, %s um away" [$flop getName] $index \
    [$previous getName] [microns $best_distance]]
}

# balance
# the chains are stitched by region, so a chain that grew passes a flop of
# the core clock to a neighbour, and that one to the next, along the
# cheapest path to a shortest chain. A flop can move where it drives its
# successor's scan input directly, so that no repair cell is left without
# a load, and it goes between a pair of flops of the other chain within
# about 250 um.
set ::bucket 100000

proc cheapest_move {chains from to} {
  set places [dict create]
  foreach {first second} [pairs [lindex $chains $to] $::core_leaf] {
    lassign [location_of $first] x y
    dict lappend places "[expr {$x / $::bucket}],[expr {$y / $::bucket}]" [list $first $second]
  }
  set elements [lindex $chains $from]
  set best ""
  set best_cost 0
  foreach previous [lrange $elements 0 end-2] moved [lrange $elements 1 end-1] following [lrange $elements 2 end] {
    if {![on_leaf $previous $::core_leaf] || ![on_leaf $moved $::core_leaf]
        || ![on_leaf $following $::core_leaf] || [pin_net $following SCD] ne [output_net $moved]} {
      continue
    }
    set here [location_of $moved]
    set saved [expr {[distance [location_of $previous] $here] + [distance $here [location_of $following]]
      - [distance [location_of $previous] [location_of $following]]}]
    lassign $here x y
    for {set dx -2} {$dx <= 2} {incr dx} {
      for {set dy -2} {$dy <= 2} {incr dy} {
        set key "[expr {$x / $::bucket + $dx}],[expr {$y / $::bucket + $dy}]"
        if {![dict exists $places $key]} {
          continue
        }
        foreach place [dict get $places $key] {
          lassign $place first second
          set cost [expr {[distance [location_of $first] $here] + [distance $here [location_of $second]]
            - [distance [location_of $first] [location_of $second]] - $saved}]
          if {$best eq "" || $cost < $best_cost} {
            set best [list $cost $previous $moved $following $first $second]
            set best_cost $cost
          }
        }
      }
    }
  }
  return $best
}

set chains [scan_chains]
while {[tcl::mathfunc::max {*}[lengths $chains]] - [tcl::mathfunc::min {*}[lengths $chains]] > 1} {
  set lengths [lengths $chains]
  set longest [lsearch $lengths [tcl::mathfunc::max {*}$lengths]]
  set shortest_length [tcl::mathfunc::min {*}$lengths]

  # path of fewest moves from the longest chain, and of least wire among
  # those; a move can also save wire, so each counts 1 mm and its wire
  set costs [dict create]
  for {set from 0} {$from < 8} {incr from} {
    for {set to 0} {$to < 8} {incr to} {
      if {$from != $to && [set move [cheapest_move $chains $from $to]] ne ""} {
        dict set costs $from $to [expr {1000000 + max([lindex $move 0], -999000)}]
      }
    }
  }
  set reach [dict create $longest [list 0 $longest]]
  set done {}
  while {[llength $done] < [dict size $reach]} {
    set node ""
    dict for {candidate entry} $reach {
      if {$candidate ni $done && ($node eq "" || [lindex $entry 0] < [lindex [dict get $reach $node] 0])} {
        set node $candidate
      }
    }
    lappend done $node
    lassign [dict get $reach $node] cost path
    if {![dict exists $costs $node]} {
      continue
    }
    dict for {next step} [dict get $costs $node] {
      if {![dict exists $reach $next] || $cost + $step < [lindex [dict get $reach $next] 0]} {
        dict set reach $next [list [expr {$cost + $step}] [concat $path $next]]
      }
    }
  }
  set target ""
  dict for {node entry} $reach {
    if {[lindex $lengths $node] == $shortest_length
        && ($target eq "" || [lindex $entry 0] < [lindex [dict get $reach $target] 0])} {
      set target $node
    }
  }
  if {$target eq ""} {
    error "eco: no path of moves from chain $longest to a shortest chain"
  }

  set path [lindex [dict get $reach $target] 1]
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign [cheapest_move $chains $from $to] cost previous moved following first second
    reconnect $following SCD [pin_net $moved SCD]
    lappend ::eco_scan_endpoints $following
    stitch $moved $first $second
    lappend ::eco_scan [format "%s moved from chain %d to chain %d after %s, %s um more wire" \
      [$moved getName] $from $to [$first getName] [microns $cost]]
    set chains [scan_chains]
  }
}
puts "eco: scan chain lengths $before before, [lengths $chains] after"
foreach line $::eco_scan {
  puts "eco: $line"
}

# spare cells used
# each with its distance from the nearest cell of the logic that it joins,
# another spare cell taken into use counting too, and from the centre of
# those cells. Clock, reset and scan wiring are left out.
set report [open $::env(RESULTS_DIR)/spare_use.txt w]
puts $report [format "%-24s %-6s %-20s %9s %9s %10s %9s" cell kind function x_um y_um nearest_um centre_um]
foreach used $::eco_used {
  lassign $used cell kind function
  set neighbours {}
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}
        || [[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $cell && [[$other getMTerm] getName] ne "SCD"} {
        lappend neighbours [$other getInst]
      }
    }
  }
  set nearest [tcl::mathfunc::min {*}[lmap other $neighbours {distance [location_of $cell] [location_of $other]}]]
  lassign [location_of $cell] x y
  puts $report [format "%-24s %-6s %-20s %9s %9s %10s %9s" [$cell getName] $kind $function [microns $x] [microns $y] \
    [microns $nearest] [microns [distance [location_of $cell] [centre $neighbours]]]]
}
close $report

set ::eco_nets [lsort -unique $::eco_nets]
puts "eco: [llength $::eco_used] spare cells used, [llength $::eco_nets] nets touched"
