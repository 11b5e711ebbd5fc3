# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    incr macro_count
  } else {
    set cell_area [expr { $cell_area + $area }]
    incr cell_count
  }
}
if { $cell_count == 0 || $macro_count != 9 } {
  utl::error FLW 901 "Synthesized netlist has $cell_count cells and $macro_count macros, 9 expected."
}

# CORE SIZE
set site NULL
foreach lib [[ord::get_db] getLibs] {
  if { $site == "NULL" } {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# The outline was frozen with the RTL, from run 06's netlist at the target
# utilization and aspect. Later netlists keep it, and only the starting
# utilization moves.
set core_width $::env(CORE_WIDTH_UM)
set core_height $::env(CORE_HEIGHT_UM)
set rows [expr { $core_height / $row_height }]
set sites [expr { $core_width / $site_width }]
if { abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6 } {
  utl::error FLW 902 "Core $core_width x $core_height um is not whole rows and sites."
}
set util [expr { ($cell_area + $macro_area) / ($core_width * $core_height) }]

# DIE AND CORE
# The margin is a whole number of rows and sites. It holds the port pins and
# the ends of the power straps outside the rows.
set margin $::env(CORE_MARGIN_UM)
set die_width [expr { $core_width + 2 * $margin }]
set die_height [expr { $core_height + 2 * $margin }]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr { $margin + $core_width }] [expr { $margin + $core_height }]]

puts [format "Floorplan: standard cells %d, %.1f um2" $cell_count $cell_area]
puts [format "Floorplan: macros %d, %.1f um2" $macro_count $macro_area]
puts [format "Floorplan: core %.3f x %.3f um (%.1f um2), aspect %.4f" \
  $core_width $core_height [expr { $core_width * $core_height }] \
  [expr { $core_width / $core_height }]]
puts [format "Floorplan: die %.3f x %.3f um" $die_width $die_height]
puts [format "Floorplan: starting utilization %.2f%%" [expr { 100.0 * $util }]]
