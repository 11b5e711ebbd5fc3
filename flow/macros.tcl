set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set row_x [lindex [$row getOrigin] 0]
set row_y [lindex [$row getOrigin] 1]

# Each memory is the u_macro instance inside its wrapper, so it is known by
# the wrapper's instance name.
set macros [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    dict set macros [regsub {/u_macro$} [$inst getName] ""] $inst
  }
}
set expected {
  u_patch_ram0 fakeram_256x128   u_patch_ram1 fakeram_256x128
  u_weight_ram0 fakeram7_256x256 u_weight_ram1 fakeram7_256x256
  u_act_ram0 fakeram_256x128     u_act_ram1 fakeram_256x64
  u_sum_ram0 fakeram7_64x256     u_sum_ram1 fakeram7_64x256
  u_meta_ram fakeram7_64x28
}
dict for {name master} $expected {
  if { ![dict exists $macros $name] } {
    utl::error FLW 920 "Macro $name not found."
  }
  if { [[[dict get $macros $name] getMaster] getName] != $master } {
    utl::error FLW 921 "Macro $name is not a $master."
  }
}
if { [dict size $macros] != [dict size $expected] } {
  utl::error FLW 922 "Found [dict size $macros] macros, [dict size $expected] expected."
}

# Widths and heights in database units
proc macro_size { inst } {
  set master [$inst getMaster]
  return [list [$master getWidth] [$master getHeight]]
}

# Lower left corners are rounded onto the rows and sites: down for what is
# measured from the north or east edge, up for what is measured from the west.
proc snap { value origin pitch } {
  return [expr { $origin + int(floor(double($value - $origin) / $pitch)) * $pitch }]
}
proc snap_up { value origin pitch } {
  return [expr { $origin + int(ceil(double($value - $origin) / $pitch)) * $pitch }]
}

set halo [expr { round(5.0 * $dbu) }]
set channel [expr { round(10.8 * $dbu) }]
set track_channel [expr { round(16.2 * $dbu) }]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# NORTH BAND
# West to east: the patch ping-pong facing its channel, the weight macro
# facing the MAC array, the second weight macro facing it from the east, and
# the first activation macro against the east edge facing its channel.
lassign [macro_size [dict get $macros u_patch_ram0]] patch_width north_height
lassign [macro_size [dict get $macros u_weight_ram0]] weight_width
lassign [macro_size [dict get $macros u_act_ram0]] act_width
set north_y [snap [expr { $core_y1 - $north_height }] $row_y $row_height]

set patch0_x $core_x0
set patch1_x [snap_up [expr { $patch0_x + $patch_width + 2 * $halo + $channel }] $row_x $site_width]
set weight0_x [snap_up [expr { $patch1_x + $patch_width + 2 * $halo }] $row_x $site_width]
set act0_x [snap [expr { $core_x1 - $act_width }] $row_x $site_width]
set weight1_x [snap [expr { $act0_x - 2 * $halo - $channel - $weight_width }] $row_x $site_width]

set placements [list \
  u_patch_ram0 $patch0_x $north_y MY \
  u_patch_ram1 $patch1_x $north_y R0 \
  u_weight_ram0 $weight0_x $north_y MY \
  u_weight_ram1 $weight1_x $north_y R0 \
  u_act_ram0 $act0_x $north_y R0]

# SOUTH BAND
# The second activation macro stands under the first. The track sums face
# each other across the track update channel, with the metadata macro in its
# mouth, all level with the north band so that no thin row is left between.
lassign [macro_size [dict get $macros u_act_ram1]] act1_width act1_height
lassign [macro_size [dict get $macros u_sum_ram0]] sum_width sum_height
lassign [macro_size [dict get $macros u_meta_ram]] meta_width meta_height
set south_top [expr { $north_y - 2 * $halo }]

set act1_y [snap [expr { $south_top - $act1_height }] $row_y $row_height]
set sum_y [snap [expr { $south_top - $sum_height }] $row_y $row_height]
set sum1_x [snap [expr { $act0_x - 2 * $halo - $channel - $sum_width }] $row_x $site_width]
set sum0_x [snap [expr { $sum1_x - 2 * $halo - $track_channel - $sum_width }] $row_x $site_width]
set meta_x [snap [expr { ($sum0_x + $sum_width + $sum1_x - $meta_width) / 2 }] $row_x $site_width]
set meta_y [snap [expr { $south_top - $meta_height }] $row_y $row_height]

lappend placements \
  u_act_ram1 $act0_x $act1_y R0 \
  u_sum_ram0 $sum0_x $sum_y MY \
  u_sum_ram1 $sum1_x $sum_y R0 \
  u_meta_ram $meta_x $meta_y R0

# PLACEMENT
foreach {name x y orientation} $placements {
  set inst [dict get $macros $name]
  place_macro -macro_name [$inst getName] \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if { [$box xMin] != $x || [$box yMin] != $y } {
    utl::error FLW 923 "$name went to [$box xMin] [$box yMin], not $x $y."
  }
}

# CHANNELS
proc gap_um { left_x left_width right_x } {
  return [expr { double($right_x - $left_x - $left_width) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}
set halo_um [expr { double($halo) / $dbu }]
set mac_slot [gap_um $weight0_x $weight_width $weight1_x]
set checks [list \
  "patch channel" [expr { [gap_um $patch0_x $patch_width $patch1_x] - 2 * $halo_um }] \
  "MAC array" [expr { $mac_slot - 2 * $halo_um }] \
  "activation channel" [expr { [gap_um $weight1_x $weight_width $act0_x] - 2 * $halo_um }] \
  "sum channel" [expr { [gap_um $sum1_x $sum_width $act0_x] - 2 * $halo_um }] \
  "track update channel" [expr { [gap_um $sum0_x $sum_width $sum1_x] - 2 * $halo_um }] \
  "rows under the sums" [expr { double($sum_y - $core_y0) / $dbu - $halo_um }] \
  "rows under act_ram1" [expr { double($act1_y - $core_y0) / $dbu - $halo_um }]]
foreach {label width} $checks {
  puts [format "Macros: %-22s %7.2f um of rows" $label $width]
  if { $width < 10.0 || ([string match "rows*" $label] && $width < 14.0) } {
    utl::error FLW 924 "The $label is [format %.2f $width] um wide."
  }
}
puts [format "Macros: MAC slot %.2f um between the weight macros, %.2f um of rows" \
  $mac_slot [expr { $mac_slot - 2 * $halo_um }]]
