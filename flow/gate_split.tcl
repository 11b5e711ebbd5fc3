# CLOCK GATE SPLIT
# Each of u_csr's 96 requant words has its own gate, and its 21 registers sit
# beside the bits' consumers across the csr area, about 55 by 40 um. In run 10
# the 96 gates stood in one 15 by 9 um patch, each subtree spanned the whole
# area, and global routing overflowed there by up to 194 tracks a cell. A gate
# whose registers span more than split_span is cloned here, one copy for each
# cluster of its registers, and each copy is placed among its own. Every copy
# shares the gate's clock, enable and scan enable nets.
#
# A gate with more than split_registers registers is split as well. Its own
# tree then has one level of leaf buffers like the smaller gates' trees. On
# run 10's placement, gates of over 64 registers clocked them 72 to 81 ps after
# their clock pin on average, and gates of 9 to 32 registers 55 to 57 ps.
set split_span 60.0
set split_reach 30.0
set split_registers 32
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set split_gates 0
set split_copies 0

proc gate_sinks { inst } {
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set sinks [gate_sinks $inst]
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $split_span && [llength $sinks] <= $split_registers} {
    continue
  }

  # CLUSTERS
  # k-means on the register positions, seeded along the longer side, with as
  # many clusters as split_reach fits into the span, and enough to keep each
  # within split_registers.
  set count [expr {min(4, max(2, int(ceil(($width + $height) / (2.0 * $split_reach)))))}]
  set count [expr {max($count, int(ceil([llength $sinks] / double($split_registers))))}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set order [lsort -real -index $axis $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lindex $order [expr {int(($i + 0.5) * [llength $order] / $count)}]]
  }
  for {set round 0} {$round < 10} {incr round} {
    set members [lrepeat $count {}]
    set index 0
    foreach point $points {
      set best 0
      set best_distance inf
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] cx cy
        set distance [expr {abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy)}]
        if {$distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
      }
      lset members $best [concat [lindex $members $best] $index]
      incr index
    }
    set centres [lmap group $members centre $centres {
      if {[llength $group] == 0} {
        set centre
      } else {
        set size [llength $group]
        list [expr {[tcl::mathop::+ {*}[lmap k $group {lindex $points $k 0}]] / $size}] \
          [expr {[tcl::mathop::+ {*}[lmap k $group {lindex $points $k 1}]] / $size}]
      }
    }]
  }

  # COPIES
  # The first cluster keeps the gate itself, moved to its centre. The others
  # get a copy on a new net. The legalizer after the tree places them on rows.
  set clock_net [[$inst findITerm CLK] getNet]
  set enable_net [[$inst findITerm ENA] getNet]
  set scan_net [[$inst findITerm SE] getNet]
  set gated_net [[$inst findITerm GCLK] getNet]
  set copy 0
  for {set i 0} {$i < $count} {incr i} {
    set group [lindex $members $i]
    if {[llength $group] == 0} {
      continue
    }
    lassign [lindex $centres $i] cx cy
    set x [expr {round($cx * $units)}]
    set y [expr {round($cy * $units)}]
    if {$copy == 0} {
      $inst setLocation $x $y
      incr copy
      continue
    }
    set name "[$inst getName]_split$copy"
    set clone [odb::dbInst_create $block [$inst getMaster] $name]
    set net [odb::dbNet_create $block "[$gated_net getName]_split$copy"]
    $net setSigType CLOCK
    [$clone findITerm CLK] connect $clock_net
    [$clone findITerm ENA] connect $enable_net
    [$clone findITerm SE] connect $scan_net
    [$clone findITerm GCLK] connect $net
    foreach k $group {
      set iterm [lindex $sinks $k]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr copy
    incr split_copies
  }
  incr split_gates
}
global_connect
utl::info FLW 969 "Split $split_gates clock gates into $split_copies more copies among their registers."
