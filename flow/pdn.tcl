set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set core_x0 [expr {double([[$block getCoreArea] xMin]) / $dbu}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# tap landings
# these TopMetal2 landings, a VDD and a VSS one side by side at each of the
# chip's taps, are the block's only supply pins.
set tap_spacing [expr {$die_width / 6}]
set landing_width 150.0
set landing_depth 30.0
set landing_gap 10.0
set top_layer [$tech findLayer TopMetal2]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set landing_wire($net_name) [odb::dbSWire_create $net ROUTED]
  set supply_pin($net_name) [odb::dbBTerm_create $net $net_name]
  $supply_pin($net_name) setSigType [$net getSigType]
  $supply_pin($net_name) setIoType INOUT
}
foreach {edge sixths} {north 1 north 3 north 5 south 2 south 4} {
  set center [expr {$tap_spacing * $sixths}]
  set y0 [expr {$edge eq "north" ? $die_height - $landing_depth : 0.0}]
  set landing_x(VDD) [expr {$center - $landing_gap / 2 - $landing_width}]
  set landing_x(VSS) [expr {$center + $landing_gap / 2}]
  foreach net_name {VDD VSS} {
    set box [lmap value [list $landing_x($net_name) $y0 [expr {$landing_x($net_name) + $landing_width}] [expr {$y0 + $landing_depth}]] {
      expr {round($value * $dbu / 10) * 10}
    }]
    odb::dbSBox_create $landing_wire($net_name) $top_layer {*}$box STRIPE
    set pin [odb::dbBPin_create $supply_pin($net_name)]
    odb::dbBox_create $pin $top_layer {*}$box
    $pin setPlacementStatus FIRM
  }
}

# core grid
# the TopMetal1 pitch divides the tap spacing and puts a VDD strap three
# quarters of a pitch west of every tap, so that each landing covers five
# straps of its net. Rounding to 10 nm moves the last tap's straps by under
# 0.4 um. The stacked vias to the rails are held to two cuts a row, so that
# each blocks only about two Metal2 and two Metal4 tracks.
set strap_pitch [expr {round($tap_spacing / round($tap_spacing / 30.0) * 100) / 100.0}]
set strap_offset [expr {round(fmod($tap_spacing - 0.75 * $strap_pitch - $core_x0, $strap_pitch) * 200) / 200.0}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 8.0 -pitch $strap_pitch -offset $strap_offset \
  -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grid
# Metal5 stripes cross the Metal4 supply pins of every SRAM. A VDD stripe
# every 25 um meets the VDD! pins of the periphery, which cover only 38.8 um
# of the macro's height.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 4.0 -pitch 25.0 -offset 2.0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# landings down to the straps
define_pdn_grid -existing -name landings
add_pdn_connect -grid landings -layers {TopMetal1 TopMetal2}

pdngen -dont_add_pins

# east band straps
# Metal5 straps over every third pair of rails spread the correlator's
# current between the TopMetal1 straps. Each lies on a rail of its own net,
# so the stacked vias of the core grid join it and no other net is crossed.
# On the square outline the correlator also fills the north band, whose
# rails get them over their whole length.
set metal1 [$tech findLayer Metal1]
set metal5 [$tech findLayer Metal5]
set top_tile [[$block findInst u_store.u_f1_p0.u_macro] getBBox]
set east_band_x [expr {[$top_tile xMax] + round(40.0 * $dbu)}]
set north_band_y [expr {$::env(OUTLINE) eq "square" ? [$top_tile yMax] + round(40.0 * $dbu) : [[$block getCoreArea] yMax]}]
set core_y0 [[$block getCoreArea] yMin]
set rail_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
set half_width [expr {round(1.5 * $dbu)}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach rail [$swire getWires] {
      if {[$rail isVia] || [$rail getTechLayer] ne $metal1} {
        continue
      }
      set y [expr {([$rail yMin] + [$rail yMax]) / 2}]
      set x0 [expr {$y > $north_band_y ? [$rail xMin] : max($east_band_x, [$rail xMin])}]
      if {$x0 < [$rail xMax] && round(double($y - $core_y0) / $rail_pitch) % 6 < 2} {
        odb::dbSBox_create $swire $metal5 $x0 [expr {$y - $half_width}] [$rail xMax] [expr {$y + $half_width}] STRIPE
      }
    }
  }
}

# every SRAM supply pin reaches the grid
foreach net_name {VDD VSS} {
  set vias($net_name) {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] && [$shape getBlockVia] ne "NULL" && [[[$shape getBlockVia] getBottomLayer] getName] eq "Metal4"} {
        lappend vias($net_name) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set outline [$inst getBBox]
  foreach net_name {VDD VSS} {
    set local($net_name) {}
    foreach via $vias($net_name) {
      lassign $via x0 y0 x1 y1
      if {$x0 < [$outline xMax] && $x1 > [$outline xMin] && $y0 < [$outline yMax] && $y1 > [$outline yMin]} {
        lappend local($net_name) $via
      }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      set reached 0
      foreach via $local([[$iterm getNet] getName]) {
        lassign $via x0 y0 x1 y1
        if {$x0 < [$rect xMax] && $x1 > [$rect xMin] && $y0 < [$rect yMax] && $y1 > [$rect yMin]} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        error "pdn: [$inst getName] [[$iterm getMTerm] getName] has a pin at ([$rect xMin] [$rect yMin]) off the grid"
      }
    }
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
