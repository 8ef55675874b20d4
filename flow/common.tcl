# libraries
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
foreach file $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $file
}

# design
if {[file extension $::env(STEP_INPUT)] eq ".v"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach file $::env(ADDITIONAL_LEFS) {
    read_lef $file
  }
  read_verilog $::env(STEP_INPUT)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(STEP_INPUT)
}

# constraints
# any warning while they are read, such as a name that matches nothing,
# stops the step.
utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set messages [utl::teeStringEnd]
if {[regexp -line {^.*WARNING.*$} $messages warning]} {
  error "$::env(SDC_FILE) is not clean: $warning"
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# steps
# each script runs in a scope of its own, so that the variables of one
# cannot clash with those of the next.
foreach script $::env(STEP_SCRIPTS) {
  apply {{script} {source $script}} $script
}

# macros
# a placed macro must lie inside the core, on the manufacturing grid and
# clear of every other macro.
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set faults {}
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $faults]} {
  error "illegal macros: [join $faults {; }]"
}

write_db $::env(STEP_OUTPUT)
write_def [file rootname $::env(STEP_OUTPUT)].def
