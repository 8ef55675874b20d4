# wiring of spare cells for metal-only changes
# release 1.3's patch keeps its own copy of these procedures, as it was
# signed off.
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
# each is taken from the nearest group of ::spare_free that still has a
# free cell of its kind, measured from the logic that it joins. A function
# with a new register takes its other cells from the register's group where
# that has them, so that the function's wiring stays short.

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

proc balance_chains {} {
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
  return $chains
}

# spare cells used
# each with its distance from the nearest cell of the logic that it joins,
# another spare cell taken into use counting too, and from the centre of
# those cells. Clock, reset and scan wiring are left out.
proc report_spares {file} {
  set report [open $file w]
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
}
