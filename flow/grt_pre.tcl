# LEGALIZATION REACH
# Repair after global routing can buffer a long net at a point above an SRAM,
# and the legalizer's default reach of 100 rows does not get the buffer out
# from under a 256-row macro. Every legalization of the stage reaches further.
if {[info commands ::detailed_placement_stock] eq ""} {
  rename ::detailed_placement ::detailed_placement_stock
  proc ::detailed_placement {args} {
    ::detailed_placement_stock -max_displacement {300 150} {*}$args
  }
}

# LAYER ADJUSTMENT
# Global routing used 38% of M2 and 31% of M3 but under 14% of M5 to M7, and
# detailed routing then left most of its violations on M2, where the cell pins
# are reached (run 09). Less M2 and M3 capacity for the global router moves
# the through routes up and leaves M2 to the pins. The placer keeps the
# platform's uniform 0.25, since the setting is made only here.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
utl::info FLW 989 "Global routing layer adjustment M2 0.50, M3 0.40, M4 to M7 0.25."
