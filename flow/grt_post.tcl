# REPAIR ON GLOBAL ROUTES
# Nothing repaired slew after the tree, and run 10 ended with 608 pins over
# 320 ps at SS. Run 11 repaired here with a 10% margin and still had 15 clock
# gate SE pins up to 334 ps once routed, so the margin is 20%. With the
# routes' parasitics, design rules are repaired first,
# then setup and hold, and the nets that changed are routed again. Setup
# repair here once spent 300 passes on one path without gain (run 06), so its
# passes are bounded. Detailed routing then cost 4.5 ps of setup and 10 ps of
# hold against this estimate (run 11: +1.1 to -3.4 ps, +6.6 to -3.4 ps), and
# the ECO's router cannot yet reroute a few nets alone, so the margins here
# cover what routing takes.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
utl::info FLW 985 "Slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]."

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -setup_margin 10 -max_passes 100 -verbose
repair_timing -hold -hold_margin 15 -verbose
# Hold repair added 1,304 buffers after the design repair in run 12, and its
# routed layout had 13 pins over the slew limit on one net of 45 loads (worst
# 344.8 ps), so design rules are repaired again once hold is mended.
repair_design -slew_margin 20 -cap_margin 20 -verbose
source [file join [file dirname [info script]] port_buffers.tcl]
detailed_placement
optimize_mirroring
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
utl::info FLW 985 "Slew and capacitance violations: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]."
