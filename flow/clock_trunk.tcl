# CORE CLOCK TRUNK
# The trunk runs from the clock port to the middle of the register area and
# fans out as an H-tree to a grid of taps. Each register and clock gate joins
# its nearest tap, and the tree builder then works only below the taps and the
# gates. Hooks are sourced inside a procedure, so what the procedures below
# share is global.
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::trunk_step 70.0 ;# um, longest span between repeaters
set ::tap_columns 4   ;# taps per side of the grid
set ::trunk_prefix clktrunk
set ::trunk_count 0
set ::trunk_nets {}
set ::trunk_taps {}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# CLOCK PORT
# The clock port is the input whose net reaches the most clock pins.
set clock_port NULL
set best 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      incr count
    }
  }
  if {$count > $best} {
    set best $count
    set clock_port $bterm
  }
}
if {$clock_port eq "NULL"} {
  utl::error FLW 933 "No clock port found."
}
set port_net [$clock_port getNet]
set sinks [$port_net getITerms]

# REGISTER AREA
# The grid covers the registers of the clock, those behind the gates too.
set xs {}
set ys {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set pins [list $iterm]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pins [[[$inst findITerm GCLK] getNet] getITerms]
  }
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
}
set x_low [tcl::mathfunc::min {*}$xs]
set x_high [tcl::mathfunc::max {*}$xs]
set y_low [tcl::mathfunc::min {*}$ys]
set y_high [tcl::mathfunc::max {*}$ys]
set ::tap_pitch_x [expr {($x_high - $x_low) / double($::tap_columns)}]
set ::tap_pitch_y [expr {($y_high - $y_low) / double($::tap_columns)}]

# Trunk cells go to the nearest point on a row, which keeps them off the
# macros and their halos.
set ::trunk_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::trunk_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc trunk_buffer { input x y } {
  global trunk_master trunk_prefix trunk_count trunk_nets trunk_rows
  set width [$trunk_master getWidth]
  set best_distance inf
  foreach box $trunk_rows {
    lassign $box left bottom right top
    set row_x [expr {max($left + $width / 2.0, min($right - $width / 2.0, $x))}]
    set row_y [expr {($bottom + $top) / 2.0}]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set place_x $row_x
      set place_y $row_y
    }
  }
  set block [ord::get_db_block]
  set name ${trunk_prefix}_$trunk_count
  incr trunk_count
  set inst [odb::dbInst_create $block $trunk_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($place_x - $width / 2.0)}] \
    [expr {round($place_y - [$trunk_master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
  lappend trunk_nets $output
  return $output
}

# Repeaters on the L-shaped path from one point to the next, x first, at equal
# spacing no longer than trunk_step. Returns the net that reaches the end.
proc trunk_path { net x0 y0 x1 y1 } {
  global trunk_step
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set segments [expr {max(1, int(ceil($length / double($units) / $trunk_step)))}]
  set run_x [expr {abs($x1 - $x0)}]
  for {set k 1} {$k < $segments} {incr k} {
    set along [expr {$k * $length / double($segments)}]
    if {$along <= $run_x} {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * $along}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($along - $run_x)}]
    }
    set net [trunk_buffer $net $x $y]
  }
  return $net
}

# H-TREE
# A branch point feeds one buffer for each of its four arms, so that every arm
# of a level has the same length, driver and load. The last level places two
# taps at each point, one for the clock gates and one for the registers, since
# a gate and its own tree add about 55 ps that the registers' trees lack.
proc trunk_branch { net x y level } {
  global tap_pitch_x tap_pitch_y tap_columns trunk_taps
  set half [expr {$tap_columns >> ($level + 1)}]
  if {$half == 0} {
    foreach kind {gate register} {
      lappend trunk_taps [list [trunk_buffer $net $x $y] $x $y $kind]
    }
    return
  }
  set dx [expr {$half * $tap_pitch_x / 2.0}]
  set dy [expr {$half * $tap_pitch_y / 2.0}]
  foreach sx {-1 1} {
    foreach sy {-1 1} {
      set arm [trunk_buffer $net $x $y]
      set cx [expr {$x + $sx * $dx}]
      set cy [expr {$y + $sy * $dy}]
      trunk_branch [trunk_path $arm $x $y $cx $cy] $cx $cy [expr {$level + 1}]
    }
  }
}

# The root buffer stands at the port, so that the port's driver sees one short
# net, and the spine runs north to the middle of the grid.
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
foreach iterm $sinks {
  $iterm disconnect
}
set root [trunk_buffer $port_net $port_x $port_y]
set middle_x [expr {($x_low + $x_high) / 2.0}]
set middle_y [expr {($y_low + $y_high) / 2.0}]
trunk_branch [trunk_path $root $port_x $port_y $middle_x $middle_y] $middle_x $middle_y 0

# SINKS TO TAPS
# Distances count from the tap as placed. A tap whose grid point falls on a
# macro stands at the macro's edge, and registers on the far side of the macro
# go to the next tap.
set placed_taps {}
foreach tap $::trunk_taps {
  lassign $tap net point_x point_y tap_kind
  lassign [[lindex [$net getITerms] 0] getAvgXY] found tap_x tap_y
  lappend placed_taps [list $net $tap_x $tap_y $tap_kind]
}
foreach iterm $sinks {
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gate" : "register"}]
  lassign [$iterm getAvgXY] found x y
  set best_distance inf
  foreach tap $placed_taps {
    lassign $tap net tap_x tap_y tap_kind
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$tap_kind eq $kind && $distance < $best_distance} {
      set best_distance $distance
      set best_net $net
    }
  }
  $iterm connect $best_net
}

# A tap left without sinks is removed.
foreach tap $::trunk_taps {
  set net [lindex $tap 0]
  if {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set ::trunk_nets [lsearch -all -inline -not -exact $::trunk_nets $net]
    set ::trunk_taps [lsearch -all -inline -not -exact $::trunk_taps $tap]
  }
}

# Legal sites for the trunk, which the placement after the tree then leaves
# alone.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match ${::trunk_prefix}_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set count [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] ${::trunk_prefix}_*]]
utl::info FLW 934 "Clock trunk from [$clock_port getName]: $count buffers, [llength $::trunk_taps] taps."

# TRUNK RULE
# Double spacing on the trunk nets. The tap nets are the roots of the
# builder's trees and get its rule. Double width left 81 of 86 router
# violations on the trunk's M5 joints after 12 iterations (Rect Only, since
# M2 to M7 take rectangles only), so the width stays at the minimum.
create_ndr -name clock_trunk -spacing {*2}
set tap_nets [lmap tap $::trunk_taps {lindex $tap 0}]
foreach net $::trunk_nets {
  if {$net ni $tap_nets} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
  }
}

# BUILDER NETS
# The builder works on the tap nets and the nets behind the gates only, and
# leaves the trunk as placed.
set ::clock_builder_nets [lmap net $tap_nets {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend ::clock_builder_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}

# The other clock ports keep a tree of the builder's own.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$bterm eq $clock_port || [$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend ::clock_builder_nets [$net getName]
      break
    }
  }
}
