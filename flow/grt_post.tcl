# REPAIR ON GLOBAL ROUTES
# Nothing repaired slew after the tree, and run 10 ended with 608 pins over
# 320 ps at SS. With the routes' parasitics, design rules are repaired first,
# then setup and hold, and the nets that changed are routed again. Setup
# repair here once spent 300 passes on one path without gain (run 06), so its
# passes are bounded and the ECO on the routed database does the rest.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::info FLW 985 "Slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]."

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0 -max_passes 100 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
utl::info FLW 985 "Slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]."
