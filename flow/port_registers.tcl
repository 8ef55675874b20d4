# each register that takes a stream input, or drives a result output or
# irq, through port buffers alone is moved into the rows at its pin, so
# that a port path holds no wire across the block. The legalizer then
# gives it the nearest free sites. Stream control inputs that pass through
# logic first are left where the placer put them.
proc port_register {net side} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set found {}
    foreach iterm [$net getITerms] {
      if {($side eq "load" && [$iterm isInputSignal]) || ($side eq "driver" && [$iterm isOutputSignal])} {
        lappend found $iterm
      }
    }
    if {[llength $found] != 1} {
      return ""
    }
    set inst [[lindex $found 0] getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![get_property [get_cells [$inst getName]] is_buffer]} {
      return ""
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && $other ne $net && [$other getSigType] eq "SIGNAL"} {
        set next $other
      }
    }
    set net $next
  }
  return ""
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set edge_gap [expr {2 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^s_axis_t(data|valid|last|user)} $name]} {
    set register [port_register [$bterm getNet] load]
  } elseif {[regexp {^(res_data|res_valid|irq)} $name]} {
    set register [port_register [$bterm getNet] driver]
  } else {
    continue
  }
  if {$register eq ""} {
    continue
  }
  set pin [$bterm getBBox]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2 - [[$register getMaster] getHeight] / 2}]
  if {[$pin xMax] <= [$core xMin]} {
    set x [expr {[$core xMin] + $edge_gap}]
  } else {
    set x [expr {[$core xMax] - $edge_gap - [[$register getMaster] getWidth]}]
  }
  $register setLocation $x $y
  incr moved
}
puts "place: $moved port registers moved to their pins"
