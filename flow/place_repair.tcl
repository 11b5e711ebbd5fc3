# SETUP REPAIR
# The stock flow repairs setup only after the clock tree, and repair_design
# buffers for slew and capacitance alone. Setup is repaired here so that the
# placed timing is judged on a placement that has been optimized for it.
estimate_parasitics -placement
repair_timing_helper -setup

# LEGALIZATION
detailed_placement
optimize_mirroring
utl::info FLW 960 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
