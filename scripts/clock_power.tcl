foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set failures {}

# power by instance
# taken from a sign-off run, whose table holds each instance's internal,
# switching and leakage power at the activity of its workload
set table $::env(POWER_TABLE)
if {[catch {open $table} channel]} {
  puts "FAIL: no power table $table"
  exit 1
}
set header [split [gets $channel] \t]
set columns {instance internal_w switching_w leakage_w total_w}
set positions [lmap column $columns {lsearch -exact $header $column}]
if {-1 in $positions} {
  puts "FAIL: $table lacks one of the columns $columns"
  exit 1
}
set power [dict create]
set unread 0
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  set values [lmap position [lrange $positions 1 end] {lindex $fields $position}]
  set bad [expr {[llength $fields] != [llength $header]}]
  foreach value $values {
    if {![string is double -strict $value]} {
      set bad 1
    }
  }
  if {$bad} {
    incr unread
    continue
  }
  dict set power [lindex $fields [lindex $positions 0]] $values
}
close $channel
if {$unread} {
  lappend failures "$unread unreadable lines in $table"
}

# walk of each clock tree
# from the clock pin through buffers, inverters and other clock logic to
# the registers and SRAMs. A cell is behind a gate once a clock gate lies
# between it and the pin, and the gates themselves are counted apart.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set part [dict create]
set sinks [dict create]
set gate_sinks [dict create]
foreach clock {clk ctl_clk} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "no clock pin $clock"
    continue
  }
  set queue [list [list [$bterm getNet] 0 ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gated gate
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      set cell [get_cells -quiet [string map {\\ {}} $name]]
      if {$cell eq ""} {
        set cell [get_cells -quiet $name]
      }
      if {$cell ne "" && [get_property $cell is_clock_gate]} {
        if {![dict exists $part $name]} {
          dict set part $name [list $clock gate]
          lappend queue [list [output_net $inst] 1 $name]
        }
        continue
      }
      if {[$master isBlock] || [$master isSequential]} {
        dict set sinks $name [list $clock [expr {$gated ? "behind a gate" : "before the gates"}]]
        if {$gated} {
          dict lappend gate_sinks $gate [lrange [$iterm getAvgXY] 1 2]
        }
        continue
      }
      if {[dict exists $part $name]} {
        continue
      }
      dict set part $name [list $clock [expr {$gated ? "behind a gate" : "before the gates"}]]
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend queue [list $next $gated $gate]
      }
    }
  }
}

# sums by clock and part
set rows [dict create]
set missing {}
dict for {name entry} $part {
  set key [join $entry ,]
  set lookup [string map {\\ {}} $name]
  if {![dict exists $power $lookup]} {
    lappend missing $lookup
    continue
  }
  set row [expr {[dict exists $rows $key] ? [dict get $rows $key] : {0 0.0 0.0 0.0 0.0}}]
  set sums [list [expr {[lindex $row 0] + 1}]]
  foreach total [lrange $row 1 end] value [dict get $power $lookup] {
    lappend sums [expr {$total + $value}]
  }
  dict set rows $key $sums
}
if {[llength $missing]} {
  lappend failures "[llength $missing] clock tree cells have no power, such as [lindex $missing 0]"
}

set sink_count [dict create]
dict for {name entry} $sinks {
  dict incr sink_count [join $entry ,]
}

puts "clock tree power by part, from $table"
puts [format "%-8s %-16s %6s %6s %12s %12s %12s %12s" clock part cells sinks "internal mW" "switching mW" "leakage mW" "total mW"]
set grand 0.0
foreach clock {clk ctl_clk} {
  foreach kind {"before the gates" gate "behind a gate"} {
    set key "$clock,$kind"
    set row [expr {[dict exists $rows $key] ? [dict get $rows $key] : {0 0.0 0.0 0.0 0.0}}]
    set count [expr {[dict exists $sink_count $key] ? [dict get $sink_count $key] : 0}]
    lassign $row cells internal switching leakage total
    puts [format "%-8s %-16s %6d %6d %12.3f %12.3f %12.4f %12.3f" $clock \
      [expr {$kind eq "gate" ? "clock gates" : $kind}] $cells $count \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    set grand [expr {$grand + $total}]
  }
}
puts [format "clock tree cells %d, %.3f mW; sinks are counted under the part that drives them" [dict size $part] [expr {$grand * 1e3}]]

# sinks behind each gate
# their count and the half perimeter of their box
set most 0
set widest 0.0
set dbu [$block getDbUnitsPerMicron]
dict for {gate points} $gate_sinks {
  set most [expr {max($most, [llength $points])}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
  set widest [expr {max($widest, $span)}]
}
puts [format "%d gates drive sinks, at most %d sinks and %.1f um of half perimeter each" [dict size $gate_sinks] $most $widest]

if {![dict size $part]} {
  lappend failures "no clock tree cell found"
}
if {[llength $failures]} {
  puts "FAIL: [join $failures {, }]"
  exit 1
}
puts PASS
