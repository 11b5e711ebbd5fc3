set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr { double([$die xMax] - [$die xMin]) / $dbu }]
set die_height [expr { double([$die yMax] - [$die yMin]) / $dbu }]

# Ports of a bus in bit order, found by name in the netlist.
proc bus_ports { pattern } {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_name $port]
  }
  if { $names == {} } {
    utl::error FLW 910 "No port matches $pattern."
  }
  return [lsort -dictionary $names]
}

# Nearest routing track of a layer to a coordinate in microns.
proc nearest_track { layer_name axis target } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr { $axis == "x" ? [$grid getGridX] : [$grid getGridY] }]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if { abs($track - $target * $dbu) < abs($best - $target * $dbu) } {
      set best $track
    }
  }
  return [expr { double($best) / $dbu }]
}

# Spreads ports evenly along the south edge between two x positions.
proc place_south { names layer x_start x_end } {
  set count [llength $names]
  set step [expr { ($x_end - $x_start) / max($count - 1, 1) }]
  set index 0
  foreach name $names {
    set x [nearest_track $layer x [expr { $x_start + $index * $step }]]
    place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
    incr index
  }
  return $step
}

# RESULT CHAIN
# Each chain_in pin takes exactly the y and layer of its chain_out partner, so
# abutted instances join with no routing. Layers alternate M4 and M6 up the edge.
set chain_west [concat chain_in_valid [bus_ports chain_in_data*] chain_in_ready]
set chain_east [concat chain_out_valid [bus_ports chain_out_data*] chain_out_ready]
set chain_low 5.5
set chain_high 34.5
set chain_count [llength $chain_west]
set chain_step [expr { ($chain_high - $chain_low) / ($chain_count - 1) }]
for { set index 0 } { $index < $chain_count } { incr index } {
  set layer [expr { $index % 2 == 0 ? "M4" : "M6" }]
  set y [nearest_track $layer y [expr { $chain_low + $index * $chain_step }]]
  place_pin -pin_name [lindex $chain_west $index] -layer $layer \
    -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name [lindex $chain_east $index] -layer $layer \
    -location [list $die_width $y] -force_to_die_boundary
}

# SOUTH EDGE
# The patch stream takes the west third, clocks, resets and test the centre
# and AHB-Lite the east third. core_clk sits in the middle of the centre group.
set third [expr { $die_width / 3.0 }]
set edge_clearance 5.0

set patch_pins [concat patch_valid patch_last patch_ready [bus_ports patch_data*]]
set patch_step [place_south $patch_pins M5 $edge_clearance [expr { $third - 1.0 }]]

set scan_in [bus_ports scan_in*]
set scan_out [bus_ports scan_out*]
set centre_pins [concat \
  [lrange $scan_in 0 6] [lrange $scan_out 0 6] \
  core_rst_n chain_rst_n core_clk scan_en test_mode \
  [lrange $scan_in 7 end] [lrange $scan_out 7 end] \
  fab_rst_n fab_clk]
set centre_step [place_south $centre_pins M5 [expr { $third + 1.0 }] [expr { 2 * $third - 1.0 }]]

set ahb_pins [concat ahb_hsel ahb_hwrite ahb_hready ahb_hreadyout ahb_hresp \
  [bus_ports ahb_htrans*] [bus_ports ahb_hsize*] [bus_ports ahb_haddr*] \
  [bus_ports ahb_hwdata*] [bus_ports ahb_hrdata*]]
set ahb_step [place_south $ahb_pins M5 [expr { 2 * $third + 1.0 }] \
  [expr { $die_width - $edge_clearance }]]

# Every port must have a place now. A port left over means a name above is wrong.
set unplaced {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if { $bpins == {} || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED} } {
    lappend unplaced [$bterm getName]
  }
}
if { $unplaced != {} } {
  utl::error FLW 911 "Ports without a pin: $unplaced"
}

puts [format "Pins: chain pitch %.3f um from %.2f to %.2f um" $chain_step $chain_low $chain_high]
puts [format "Pins: south pitch patch %.3f, centre %.3f, AHB %.3f um" \
  $patch_step $centre_step $ahb_step]
