read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set folder $::env(EARLY_IR_DIR)
set grid [open $folder/grid.tsv w]

proc microns {box} {
  global dbu
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $dbu}]}
}

# layer resistances
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts $grid [join [list layer [$layer getName] [$layer getType] [$layer getResistance]] \t]
  }
}
puts $grid [join [concat die [microns [$block getDieArea]]] \t]

# supply pins
# the analysis feeds a net over every pin that it has, so the five TopMetal2
# landings of each rail must be its only pins
set top_layer [$tech findLayer TopMetal2]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "early_ir: no net $net_name"
  }
  set landings 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] ne $top_layer} {
          error "early_ir: $net_name has a pin on [[$box getTechLayer] getName] at ([microns $box]), not only its TopMetal2 landings"
        }
        puts $grid [join [concat landing $net_name [microns $box]] \t]
      }
      incr landings
    }
  }
  if {$landings != 5} {
    error "early_ir: $net_name has $landings pins, not its five TopMetal2 landings"
  }
}

# macros and placement
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    error "early_ir: [$inst getName] is not placed"
  }
  if {[[$inst getMaster] isBlock]} {
    puts $grid [join [concat macro [$inst getName] [microns [$inst getBBox]]] \t]
  }
  set by_name([string map {\\ {}} [$inst getName]]) $inst
}
close $grid

# instance powers
set stream [open $folder/powers.tsv]
set supply ""
set count 0
while {[gets $stream line] >= 0} {
  if {[regexp {^# supply_v (\S+)$} $line -> supply] || $line eq "instance\twatts"} {
    continue
  }
  lassign [split $line \t] name watts
  if {![info exists by_name($name)] || ![string is double -strict $watts]} {
    error "early_ir: powers.tsv line '$line' names no instance of the database or gives no power"
  }
  set_pdnsim_inst_power -inst [$by_name($name) getName] -power $watts
  unset by_name($name)
  incr count
}
close $stream
if {[array size by_name] > 0} {
  error "early_ir: [array size by_name] instances have no power, such as [lindex [array names by_name] 0], so the DEF is not this database's"
}
if {$supply eq ""} {
  error "early_ir: powers.tsv gives no supply"
}
puts "early_ir: $count instance powers"

# rails
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -voltage_file $folder/$net_name.voltage.csv
}
