# TREE SNAPSHOT
# Saved ahead of the SRAM taps and repair, so that both can be rerun alone.
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] tree_trim.tcl]
source [file join [file dirname [info script]] sram_taps.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again. SDC_FILE is unset at this stage.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
optimize_mirroring
utl::info FLW 972 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
