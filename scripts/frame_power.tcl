foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design zelkova_rae

set divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(POWER_SPEF)
sta::set_path_divider /

# the ports' drive, loads and constant test controls come from the functional constraints, but
# no clock does, because the analysis puts a clock's own rate on every pin of its network, also
# behind a closed clock gate, and takes no activity set there.
set constraints [open $::env(POWER_SDC)]
while {[gets $constraints line] >= 0} {
  if {[regexp {^\s*(set_driving_cell|set_load|set_case_analysis)\s} $line]} {
    eval $line
  }
}
close $constraints
set_cmd_units -time ns -capacitance pF -resistance kOhm

# pins of each net, found once
set net_pins [dict create]
foreach net [get_nets *] {
  dict set net_pins [string map {\\ {}} [get_full_name $net]] [get_pins -quiet -of_objects $net]
}
set input_names [dict create]
foreach port [all_inputs] {
  dict set input_names [string map {\\ {}} [get_full_name $port]] $port
}
set instances [sta::network_leaf_instances]

foreach bin $::env(POWER_BINS) {
  set stream [open [file join $::env(POWER_DIR) activity_$bin.txt]]
  set missing 0
  while {[gets $stream line] >= 0} {
    lassign $line name density duty
    if {[dict exists $input_names $name]} {
      set_power_activity -input_ports [dict get $input_names $name] -density $density -duty $duty
    }
    if {![dict exists $net_pins $name]} {
      incr missing
      continue
    }
    set pins [dict get $net_pins $name]
    if {[llength $pins]} {
      set_power_activity -pins $pins -density $density -duty $duty
    }
  }
  close $stream
  puts "bin $bin: $missing nets of the counts are not in the timing netlist"

  # pins whose activity was not set count against the run
  set total 0
  set unannotated 0
  set table [open [file join $::env(POWER_DIR) instances_$bin.tsv] w]
  puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach instance $instances {
    set cell [get_property $instance ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $instance]] $cell {*}[sta::instance_power $instance [sta::cmd_scene]]] \t]
    foreach pin [get_pins -quiet -of_objects $instance] {
      if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
        continue
      }
      incr total
      if {[lindex [get_property $pin activity] 2] ne "user"} {
        incr unannotated
      }
    }
  }
  close $table
  puts "bin $bin: $unannotated of $total pins unannotated"
}
puts "power by bin done"
