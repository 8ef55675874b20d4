read_db $::env(LAYOUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# TopMetal2 holds only the supply landings, which are pins, so the chip may
# route over the rest of it. The obstruction that the writer puts over the
# whole die on every layer in use is taken off that layer.
set file [open $::env(LEF_FILE)]
set lef [read $file]
close $file
set top_obstruction {\n\s*LAYER TopMetal2 ;\n\s*RECT [-0-9. ]+ ;}
set section [string range $lef [string first "  OBS" $lef] end]
if {[regsub -all $top_obstruction $section {} trimmed] != 1} {
  error "views: expected one TopMetal2 obstruction in [file tail $::env(LEF_FILE)]"
}
set file [open $::env(LEF_FILE) w]
puts -nonewline $file [string range $lef 0 [expr {[string first "  OBS" $lef] - 1}]]$trimmed
close $file
