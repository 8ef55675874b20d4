foreach file $::env(CORNER_LIB_FILES) {
  read_liberty $file
}
read_db $::env(LAYOUT_DB)
read_spef $::env(SPEF_FILE)

# budgets are written against this layout's register that lies nearest the
# mean clock arrival, so the file needs no procedure of the sign-off tools
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $::env(VIEW_SDC)
