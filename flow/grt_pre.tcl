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
