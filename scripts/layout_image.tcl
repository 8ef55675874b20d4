read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# cells, macros, pins, the Metal5 straps and the tap landings
# save_image takes a single display option, so the map goes to the
# command underneath it.
set shown [gui::DisplayControlMap]
foreach {control visible} {
  Layers/* false
  Layers/Metal5 true
  Layers/TopMetal2 true
  Nets/Signal false
  Nets/Clock false
} {
  $shown set $control $visible
}
gui::save_image $::env(LAYOUT_IMAGE) 0 0 0 0 800 0 $shown
