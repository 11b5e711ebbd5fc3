source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_repaired.odb 5_eco_repaired.sdc

# The ECO routes no more iterations than the flow's own detailed routing, so
# that it stays within the time of a sign-off run on a layout routed that way.
set route_args {}
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 {*}$route_args

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
