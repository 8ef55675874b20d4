# power recovery
# every logic cell whose worst setup path, and that of each of its loads,
# keeps more than the floor is taken one drive strength down, in rounds.
# A cell where either then falls under the floor, or that drives a net
# that then misses a slew or capacitance limit, gets its old size back. A
# group of paths whose worst slack is under the floor is thus left as it
# is, and every other group keeps at least the floor. Clock tree cells and clock gates, port buffers,
# hold cells, spare cells and cells under dont_touch are left alone. The
# router's own recovery gave back no cell on this design.
set floor 1.0
set block [ord::get_db_block]

proc smaller_master {master} {
  if {![regexp {^(.*)_([0-9]+)$} [$master getName] -> stem drive]} {
    return NULL
  }
  set best NULL
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      if {[regexp {^(.*)_([0-9]+)$} [$other getName] -> other_stem other_drive]
          && $other_stem eq $stem && $other_drive < $drive && $other_drive > $best_drive
          && [$other getName] ni $::env(DONT_USE_CELLS)} {
        set best $other
        set best_drive $other_drive
      }
    }
  }
  return $best
}

proc output_slack {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set slack [get_property [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack eq "INF"} {
        return 1e9
      }
      return $slack
    }
  }
  return -1e9
}

# worst setup slack behind a cell's output: at each load, the output of a
# logic cell or the pin of a register, SRAM or port. A smaller driver gives
# its loads a slower edge, which the timer carries on along their worst
# path whatever input that path comes in by.
proc load_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set cell [$load getInst]
      if {[[$cell getMaster] isBlock] || [[$cell getMaster] isSequential]} {
        set slack [get_property [get_pins [string map {\\ {}} [$cell getName]]/[[$load getMTerm] getName]] slack_max]
        set slack [expr {$slack eq "INF" ? 1e9 : $slack}]
      } else {
        set slack [output_slack $cell]
      }
      set worst [expr {min($worst, $slack)}]
    }
    foreach port [[$iterm getNet] getBTerms] {
      set slack [get_property [get_ports [$port getName]] slack_max]
      set worst [expr {min($worst, $slack eq "INF" ? 1e9 : $slack)}]
    }
  }
  return $worst
}

# drivers of the nets that miss a slew or capacitance limit
proc electrical_drivers {} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set drivers [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s.*VIOLATED} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_property $driver instance]] 1
    }
  }
  return $drivers
}

set smaller [dict create]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$inst isDoNotTouch] || [$master isBlock] || [$master getType] ne "CORE"
      || [regexp {^(clkbuf|clkload|ctl_clk_delay|stream_clock_delay|hold|input|output|spare_|ANTENNA|FILLER|TAP)} $name]} {
    continue
  }
  if {![dict exists $smaller [$master getName]]} {
    dict set smaller [$master getName] [smaller_master $master]
  }
  if {[dict get $smaller [$master getName]] eq "NULL"} {
    continue
  }
  set clocked [get_property [get_cells [string map {\\ {}} $name]] is_clock_gate]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked} {
    lappend candidates $inst
  }
}

set downsized 0
set restored 0
for {set round 1} {$round <= 3} {incr round} {
  set chosen {}
  foreach inst $candidates {
    set master [$inst getMaster]
    set next [dict get $smaller [$master getName]]
    if {$next ne "NULL" && [output_slack $inst] > $floor + 0.1 && [load_slack $inst] > $floor + 0.1} {
      lappend chosen $inst $master $next
    }
  }
  set swapped {}
  foreach {inst master next} $chosen {
    lappend swapped $inst $master
    $inst swapMaster $next
    if {![dict exists $smaller [$next getName]]} {
      dict set smaller [$next getName] [smaller_master $next]
    }
  }
  if {![llength $swapped]} {
    break
  }
  estimate_parasitics -placement
  set weak [electrical_drivers]
  set back 0
  foreach {inst master} $swapped {
    if {[output_slack $inst] < $floor || [load_slack $inst] < $floor || [dict exists $weak [$inst getName]]} {
      $inst swapMaster $master
      incr back
    }
  }
  estimate_parasitics -placement
  set count [expr {[llength $swapped] / 2 - $back}]
  puts [format "power recovery: round %d takes %d cells a size down and gives %d back" $round $count $back]
  incr downsized $count
  incr restored $back
  if {$count == 0} {
    break
  }
}
puts [format "power recovery: %d cells downsized, %d given back, worst setup %.3f ns" \
  $downsized $restored [expr {[sta::worst_slack_cmd max] * 1e9}]]
