source [file join [file dirname [info script]] read_view_libraries.tcl]
read_db $::env(VIEW_DB)
read_spef $::env(VIEW_SPEF)

# Port delays count from the mean clock arrival at the registers, which the
# sign-off helper measures only once the tree is marked as built.
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}

if { [info exists ::env(VIEW_LIBERTY)] } {
  write_timing_model -library_name $::env(VIEW_LIBRARY) -cell_name $::env(VIEW_CELL) $::env(VIEW_LIBERTY)
} else {
  write_sdc -no_timestamp $::env(VIEW_SDC_OUT)
}
