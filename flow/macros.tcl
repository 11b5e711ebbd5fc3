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

# M5 STRAPS
# The core grid's M5 straps run over the macros (flow/pdn.tcl). The SRAM signal
# pins are 24 nm squares on M4 along one edge, and a strap over that edge leaves
# the router no way out of some of them (DRT-0255 at u_weight_ram0 and
# u_patch_ram0, run 06). Every pin edge is therefore moved, by whole sites, to
# at least a micron from the band that the strap pair takes in each pitch. The
# strap figures are read from the grid script, so the two cannot drift apart.
set pdn_text [read [open $::env(PDN_TCL)]]
if { ![regexp {add_pdn_stripe[^\n]*-layer M5[^\n]*} $pdn_text m5_line] } {
  utl::error FLW 925 "No M5 strap line in $::env(PDN_TCL)."
}
foreach key {width spacing pitch offset} {
  if { ![regexp -- "-$key (\[0-9.\]+)" $m5_line -> value] } {
    utl::error FLW 926 "The M5 strap line has no -$key."
  }
  set m5_$key [expr { round($value * $dbu) }]
}
# The pair takes [offset - width/2, offset + width/2 + spacing + width] of
# each pitch, counted from the core's west edge.
# Hooks are sourced inside a procedure, so what the procedures below share
# is global.
set ::strap_band [list [expr { $m5_offset - $m5_width / 2 }] \
  [expr { $m5_offset + $m5_width / 2 + $m5_spacing + $m5_width }] $m5_pitch \
  [expr { round(1.0 * $dbu) }] [$core xMin] $site_width $row_height]

# ROUTING TRACKS
# Every SRAM signal pin is a 24 or 36 nm square on M4 at the pin edge, and the
# macro blocks M1 to M4 right up to it. In run 07 the pins lay 6 nm off the M4
# tracks, the router found no planar access to any macro pin (macroValidPlanarAp
# 0) and its via access failed on the pins of u_patch_ram1 and u_weight_ram0
# (DRT-0255), both with an M5 track crossing the pin. Each macro therefore
# stands on a row where its pins' centres lie on M4 tracks, and at an x where
# no M5 track crosses its pins, as on six of the seven macros that did not
# fail in run 07 (runs/run07_macro_pins.rst).
set tech [ord::get_db_tech]
proc track_pattern { layer axis } {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if { $grid eq "NULL" } {
    utl::error FLW 928 "No $layer tracks."
  }
  set patterns [expr { $axis eq "y" ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX] }]
  if { $patterns != 1 } {
    utl::error FLW 929 "$layer has $patterns track patterns in $axis, one expected."
  }
  set pattern [expr { $axis eq "y" ? [$grid getGridPatternY 0] : [$grid getGridPatternX 0] }]
  lassign $pattern origin count step
  return [list $origin $step]
}
set ::m4_tracks [track_pattern M4 y]
set ::m5_tracks [track_pattern M5 x]

# Centre offset of a master's signal pins across the M4 tracks, and their width.
proc pin_geometry { master } {
  lassign $::m4_tracks origin step
  set offsets {}
  set width 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {SIGNAL CLOCK} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend offsets [expr { (([$box yMin] + [$box yMax]) / 2) % $step }]
        set width [expr { max($width, [$box xMax] - [$box xMin]) }]
      }
    }
  }
  set offsets [lsort -unique $offsets]
  if { [llength $offsets] != 1 } {
    utl::error FLW 930 "[$master getName] pins lie at offsets $offsets across the M4 tracks."
  }
  return [list [lindex $offsets 0] $width]
}

# Steps a macro's y by whole rows, down by default, until its pins sit on M4
# tracks.
proc on_m4_tracks { y master {direction -1} } {
  lassign $::m4_tracks origin step
  lassign [pin_geometry $master] offset
  set row_height [lindex $::strap_band 6]
  for { set rows 0 } { $rows < 64 } { incr rows } {
    if { ($y + $offset - $origin) % $step == 0 } {
      return $y
    }
    incr y [expr { $direction * $row_height }]
  }
  utl::error FLW 931 "No row puts the pins of [$master getName] on M4 tracks."
}

proc pin_edge { x width orientation } {
  return [expr { $orientation eq "MY" ? $x + $width : $x }]
}
proc edge_clear { edge pin_width orientation } {
  lassign $::strap_band low high pitch clear x0
  set r [expr { ($edge - $x0) % $pitch }]
  if { $r < $high + $clear || $r > $low + $pitch - $clear } {
    return 0
  }
  # No M5 track within the pin's x span.
  lassign $::m5_tracks origin step
  set pin_x0 [expr { $orientation eq "MY" ? $edge - $pin_width : $edge }]
  set first [expr { $origin + int(ceil(double($pin_x0 - $origin) / $step)) * $step }]
  return [expr { $first > $pin_x0 + $pin_width }]
}
# Steps a macro's x by whole sites in one direction until its pin edge is clear
# of the straps and of the M5 tracks.
proc clear_of_straps { x width orientation direction {master NULL} } {
  set site [lindex $::strap_band 5]
  set pin_width [expr { $master eq "NULL" ? 0 : [lindex [pin_geometry $master] 1] }]
  for { set step 0 } { $step < 200 } { incr step } {
    if { [edge_clear [pin_edge $x $width $orientation] $pin_width $orientation] } {
      return $x
    }
    incr x [expr { $direction * $site }]
  }
  utl::error FLW 927 "No strap-free pin edge found near $x."
}

# NORTH BAND
# West to east: the two patch macros, each facing east into a channel of its
# own, the weight macro facing the MAC array, the second weight macro facing it
# from the east, and the first activation macro against the east edge facing
# its channel. In run 06 the patch macros faced each other across one channel
# that held the pins of both, and detailed routing found no way out of some
# of u_patch_ram0's pins.
lassign [macro_size [dict get $macros u_patch_ram0]] patch_width north_height
lassign [macro_size [dict get $macros u_weight_ram0]] weight_width
lassign [macro_size [dict get $macros u_act_ram0]] act_width
proc master_of { name } {
  upvar macros macros
  return [[dict get $macros $name] getMaster]
}
set north_y [on_m4_tracks [snap [expr { $core_y1 - $north_height }] $row_y $row_height] [master_of u_patch_ram0]]
foreach name {u_patch_ram1 u_weight_ram0 u_weight_ram1 u_act_ram0} {
  if { [on_m4_tracks $north_y [master_of $name]] != $north_y } {
    utl::error FLW 932 "$name pins are not on M4 tracks at the north band's y."
  }
}

set patch0_x [clear_of_straps $core_x0 $patch_width MY 1 [master_of u_patch_ram0]]
set patch1_x [clear_of_straps [snap_up [expr { $patch0_x + $patch_width + 2 * $halo + $channel }] $row_x $site_width] $patch_width MY 1 [master_of u_patch_ram1]]
set weight0_x [clear_of_straps [snap_up [expr { $patch1_x + $patch_width + 2 * $halo + $channel }] $row_x $site_width] $weight_width MY 1 [master_of u_weight_ram0]]
set act0_x [clear_of_straps [snap [expr { $core_x1 - $act_width }] $row_x $site_width] $act_width R0 -1 [master_of u_act_ram0]]
set weight1_x [clear_of_straps [snap [expr { $act0_x - 2 * $halo - $channel - $weight_width }] $row_x $site_width] $weight_width R0 -1 [master_of u_weight_ram1]]

set placements [list \
  u_patch_ram0 $patch0_x $north_y MY \
  u_patch_ram1 $patch1_x $north_y MY \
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

# The south band steps up, not down, so that the halos of the two bands
# overlap by less than a track period of rows and no thin strip of rows is left
# between them.
set act1_y [on_m4_tracks [snap [expr { $south_top - $act1_height }] $row_y $row_height] [master_of u_act_ram1] 1]
set sum_y [on_m4_tracks [snap [expr { $south_top - $sum_height }] $row_y $row_height] [master_of u_sum_ram0] 1]
set sum1_x [clear_of_straps [snap [expr { $act0_x - 2 * $halo - $channel - $sum_width }] $row_x $site_width] $sum_width R0 -1 [master_of u_sum_ram1]]
set sum0_x [clear_of_straps [snap [expr { $sum1_x - 2 * $halo - $track_channel - $sum_width }] $row_x $site_width] $sum_width MY -1 [master_of u_sum_ram0]]
set meta_x [clear_of_straps [snap [expr { ($sum0_x + $sum_width + $sum1_x - $meta_width) / 2 }] $row_x $site_width] $meta_width R0 -1 [master_of u_meta_ram]]
set meta_y [on_m4_tracks [snap [expr { $south_top - $meta_height }] $row_y $row_height] [master_of u_meta_ram] 1]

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
  "second patch channel" [expr { [gap_um $patch1_x $patch_width $weight0_x] - 2 * $halo_um }] \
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
