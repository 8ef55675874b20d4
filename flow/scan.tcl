# scan flops
# each flop is replaced by the scan flop of the same function and drive,
# with its scan enable on scan_en. Until the chains are stitched after the
# first placement, each scan input takes the flop's own output, so that no
# data pin is left open and untimed.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_cells {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set swapped 0
foreach flop [$block getInsts] {
  set cell [[$flop getMaster] getName]
  if {![dict exists $scan_cells $cell]} {
    continue
  }
  set name [$flop getName]
  set master [[ord::get_db] findMaster [dict get $scan_cells $cell]]
  set scan_flop [odb::dbInst_create $block $master "${name}.scan"]
  foreach pin [$flop getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  foreach port {Q Q_N} {
    set pin [$scan_flop findITerm $port]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      [$scan_flop findITerm SCD] connect [$pin getNet]
      break
    }
  }
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}

# a flop without a scan twin would be left out of every chain
set plain {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match sg13g2_df* $cell]} {
    lappend plain "[$inst getName] ($cell)"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [join $plain {, }]"
}
puts "scan: $swapped flops swapped"
