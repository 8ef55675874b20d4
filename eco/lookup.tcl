# lookups
# registers keep the names that synthesis gave them, so they are found by
# name. Ports are found through the buffers that stand at them.
proc find_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# the database keeps the brackets of a name escaped
proc register {name} {
  set pattern [string map {[ {\\\[} ] {\\\]}} $name]
  return [find_inst "$pattern\$_*"]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "eco: [$inst getName] drives no net"
}

# the net behind an input port's buffer
proc input_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set buffers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [$master getName]]} {
      lappend buffers [$iterm getInst]
    }
  }
  if {[llength $buffers] != 1} {
    error "eco: input $port has [llength $buffers] buffers"
  }
  return [output_net [lindex $buffers 0]]
}

# the net into an output port's driver
proc output_source_net {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [pin_net [$iterm getInst] A]
    }
  }
  error "eco: output $port has no driver"
}

# the net on a pin of the named flops that lies nearest a point and still
# has room under the fanout limit of 8, leaving out tied pins
proc net_with_room {pattern pin location} {
  lassign $location x y
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [$inst getName]] || [$inst findITerm $pin] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] > 8} {
      continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no $pin net of $pattern with room"
  }
  return $best
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    incr x $ix
    incr y $iy
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# each element's scan input traced back through the buffers, inverter
# pairs and delay cells of repair to the register, latch or port that
# drives it
proc scan_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "eco: scan net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]
        || [string match sg13g2_dlygate* $master]} {
      set net [pin_net $driver A]
      continue
    }
    return $driver
  }
}

# spare cells of a unit's groups by kind, such as nand2 or flop, in the
# order of the database. The spare flops of the register file are flops
# of the control unit too, where the layout has them, and count while their
# data input is still on its own tie net and their output drives nothing.
proc free_spares {unit} {
  set free [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp "^(spare_${unit}_\[0-9\]+)_(\[a-z0-9\]+?)(_\[ab\])?\$" $name -> group kind]} {
      dict lappend free $kind $inst
    } elseif {$unit eq "control" && [regexp {^(spare_regs_[0-9]+)_flop$} $name -> group]} {
      set data [[$inst findITerm D] getNet]
      set output [[$inst findITerm Q] getNet]
      if {$data ne "NULL" && [$data getName] eq "${group}_low"
          && ($output eq "NULL" || [llength [$output getITerms]] < 2)} {
        dict lappend free flop $inst
      }
    }
  }
  return $free
}
