set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Flops reached from a net through at most a given number of cells.
proc flops_behind { net depth } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      lappend found $inst
    } elseif { $depth > 1 } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend found {*}[flops_behind [$output getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Flop that drives a net, through buffers and inverters.
proc flop_driving { net } {
  while { $net != "NULL" } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [regexp {^(DFF|SDF)} $master] } {
      return $driver
    }
    if { ![regexp {^(BUF|INV)} $master] } {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 950 "A chain port has no flop behind it."
}

proc port_net { name } {
  return [[[ord::get_db_block] findBTerm $name] getNet]
}

proc pin_y { name } {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Spans already taken in each row, keyed by the row's lower edge. Only taps
# and endcaps are placed at this point.
set ::taken [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ni {NONE UNPLACED} && ![[$inst getMaster] isBlock] } {
    set cell [$inst getBBox]
    dict lappend ::taken [$cell yMin] [list [$cell xMin] [$cell xMax]]
  }
}

# Fixes a flop in the row nearest a point, at the free site nearest the
# point's x. Each flop keeps room for the widest scan flop, so that later
# sizing overlaps nothing.
proc place_near { inst x y } {
  set block [ord::get_db_block]
  if { [$inst getPlacementStatus] == "FIRM" } {
    return 0
  }
  set best NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { $x < [$box xMin] || $x > [$box xMax] } {
      continue
    }
    set distance [expr { abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $best == "NULL" || $distance < $best_distance } {
      set best $row
      set best_distance $distance
    }
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set width [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_L] getWidth]
  set start [expr { [$box xMin] + ($x - [$box xMin]) / $site * $site }]
  set start [expr { min(max($start, [$box xMin]), [$box xMax] - $width) }]
  set spans [expr { [dict exists $::taken [$box yMin]] ? [dict get $::taken [$box yMin]] : {} }]
  for { set step 0 } { $step < 400 } { incr step } {
    set candidate [expr { $start + ($step % 2 ? -1 : 1) * (($step + 1) / 2) * $site }]
    if { $candidate < [$box xMin] || $candidate + $width > [$box xMax] } {
      continue
    }
    set free 1
    foreach span $spans {
      if { $candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width } {
        set free 0
        break
      }
    }
    if { $free } {
      $inst setOrient [$best getOrient]
      $inst setLocation $candidate [$box yMin]
      $inst setPlacementStatus FIRM
      dict lappend ::taken [$box yMin] [list $candidate [expr { $candidate + $width }]]
      return 1
    }
  }
  utl::error FLW 951 "No room for [$inst getName]."
}

# RESULT CHAIN
# The chain ports have 613 ps outside. The skid buffer slots stand beside the
# west pins and the output register beside the east pins. No flop may depend
# on both chain_in_valid and chain_out_ready, since such a path would cross the
# whole block.
set data_in [lsort -dictionary [lmap term [get_ports chain_in_data*] { get_name $term }]]
set data_out [lsort -dictionary [lmap term [get_ports chain_out_data*] { get_name $term }]]
set west_x [$core xMin]
set east_x [$core xMax]

set both {}
set from_east [flops_behind [port_net chain_out_ready] 6]
foreach inst [flops_behind [port_net chain_in_valid] 6] {
  if { [lsearch -exact $from_east $inst] >= 0 } {
    lappend both $inst
  }
}

set west 0
foreach port $data_in {
  foreach inst [flops_behind [port_net $port] 3] {
    incr west [place_near $inst $west_x [pin_y $port]]
  }
}
set east 0
foreach port [concat chain_out_valid $data_out] {
  incr east [place_near [flop_driving [port_net $port]] $east_x [pin_y $port]]
}
# The east queue's pointer, count and free flag also hang on chain_out_ready,
# and after the tree of run 06 the pointer path from the port missed by 60 ps:
# they go beside the port too.
set queue 0
foreach inst $from_east {
  incr queue [place_near $inst $east_x [pin_y chain_out_ready]]
}
if { [llength $both] != 0 || $west != 128 || $east != 65 || $queue < 1 || $queue > 16 } {
  utl::error FLW 952 "Chain ends: found $west west, $east east and $queue queue flops, and [llength $both] that depend on both ends."
}
puts "Chain ends: $west flops fixed beside the west pins, $east beside the east pins, $queue queue flops beside chain_out_ready"
