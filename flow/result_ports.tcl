# the output net of each result register also feeds the register file's
# read-back and the next flop's scan input, which lie far off, so repair
# put the port buffer behind buffers of that load. Those loads get a buffer
# of their own beside the register instead, and the register's net, which
# then holds only the port buffer and that buffer, is kept from repair.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set split 0
set direct 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(res_data|res_valid|irq)} $name]} {
    continue
  }
  set port_buffer [net_driver [$bterm getNet]]
  if {$port_buffer eq "" || ![get_property [get_cells [$port_buffer getName]] is_buffer]} {
    error "result ports: $name has no port buffer"
  }

  # register behind the buffers of repair, whose net the port buffer then
  # takes directly
  set net [[$port_buffer findITerm A] getNet]
  set register [net_driver $net]
  for {set depth 0} {$depth < 8 && $register ne "" && [get_property [get_cells [$register getName]] is_buffer]} {incr depth} {
    set net [[$register findITerm A] getNet]
    set register [net_driver $net]
  }
  if {$register eq "" || ![[$register getMaster] isSequential]} {
    error "result ports: $name is not driven by a register through buffers"
  }
  if {[[$port_buffer findITerm A] getNet] ne $net} {
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $net
  }

  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $port_buffer} {
      lappend loads [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $loads]} {
    set buffer [sta::sta_to_db_inst [insert_buffer -load_pins $loads -buffer_cell [$buffer_master getName] \
      -buffer_name result_readback -net_name result_readback]]
    lassign [$register getLocation] x y
    $buffer setLocation [expr {$x + [[$register getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    incr split
  } else {
    incr direct
  }
  $net setDoNotTouch 1
}
puts "place: $split result registers drive their port buffer and one read-back buffer, $direct the port buffer alone"
