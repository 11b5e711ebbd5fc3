set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK TRACING
# A clock pin is followed back through buffers, inverters and clock gates to
# the port that drives it. Each net is traced once.
set ::scan_clock_of_net [dict create]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc clock_port { net } {
  set start $net
  set seen {}
  while { 1 } {
    if { [dict exists $::scan_clock_of_net [$net getName]] } {
      set port [dict get $::scan_clock_of_net [$net getName]]
      break
    }
    lappend seen [$net getName]
    set bterms [$net getBTerms]
    if { [llength $bterms] > 0 } {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      utl::error FLW 940 "Clock net [$start getName] has no driver."
    }
    set cell [[[$driver getInst] getMaster] getName]
    if { [regexp {^(BUF|HB|INV|CKINV)} $cell] } {
      set next [[$driver getInst] findITerm A]
    } elseif { [regexp {^ICG} $cell] } {
      set next [[$driver getInst] findITerm CLK]
    } else {
      utl::error FLW 941 "Clock net [$start getName] is driven by $cell."
    }
    set net [$next getNet]
  }
  foreach name $seen {
    dict set ::scan_clock_of_net $name $port
  }
  return $port
}

# Flop whose D comes straight, through buffers only, from a flop of another clock.
proc first_sync_stage { inst domain } {
  set net [[$inst findITerm D] getNet]
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" } {
      return 0
    }
    set source [$driver getInst]
    set cell [[$source getMaster] getName]
    if { [regexp {^(BUF|HB)} $cell] } {
      set net [[$source findITerm A] getNet]
    } elseif { [regexp {^(SDF|DFF)} $cell] } {
      return [expr { [clock_port [[$source findITerm CLK] getNet]] != $domain }]
    } else {
      return 0
    }
  }
  return 0
}

# SCAN FLOPS BY CLOCK
set domains [dict create core_clk {} fab_clk {}]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if { ![dict exists $domains $port] } {
    utl::error FLW 942 "[$inst getName] is clocked from $port."
  }
  dict lappend domains $port $inst
}

# ORDER BY LOCATION
# Flops are walked in a serpentine over horizontal strips and the walk is cut
# into equal chains, so each chain covers one patch of the core and every
# shift link is short.
set strip [expr { round(10.8 * $dbu) }]
proc serpentine { insts strip } {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set band [expr { $y / $strip }]
    set along [expr { $band % 2 == 0 ? $x : -$x }]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  return [lmap item $ordered { lindex $item 2 }]
}

set chains {}
set core_flops [serpentine [dict get $domains core_clk] $strip]
set core_count [llength $core_flops]
for { set chain 0 } { $chain < 15 } { incr chain } {
  set first [expr { $chain * $core_count / 15 }]
  set last [expr { ($chain + 1) * $core_count / 15 - 1 }]
  lappend chains [list core_clk [lrange $core_flops $first $last]]
}
lappend chains [list fab_clk [serpentine [dict get $domains fab_clk] $strip]]

# CHAIN ENDS AT THE SCAN PORTS
# The scan ports sit together on the south edge, while most chains cover a
# patch far from it. A port link that crosses the core misses the shift budget
# of the port (scan_out[13] by 146.3 ps in run 10), so each chain starts and
# ends on the free flop of its clock nearest its own ports, taken from whatever
# chain held it. The long link then joins two flops on one tree.
proc port_xy { name } {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc nearest_flop { insts xy taken domain check_sync } {
  lassign $xy px py
  set best ""
  set best_distance 0
  foreach inst $insts {
    if { [dict exists $taken $inst] } {
      continue
    }
    set box [$inst getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $px) + abs(([$box yMin] + [$box yMax]) / 2 - $py) }]
    if { $best ne "" && $distance >= $best_distance } {
      continue
    }
    if { $check_sync && [first_sync_stage $inst $domain] } {
      continue
    }
    set best $inst
    set best_distance $distance
  }
  return $best
}

set taken [dict create]
set ends {}
set index 0
foreach item $chains {
  lassign $item domain flops
  set pool [dict get $domains $domain]
  set head [nearest_flop $pool [port_xy "scan_in\[$index\]"] $taken $domain 0]
  dict set taken $head 1
  set tail [nearest_flop $pool [port_xy "scan_out\[$index\]"] $taken $domain 1]
  dict set taken $tail 1
  lappend ends [list $head $tail]
  incr index
}
set ended {}
set index 0
foreach item $chains {
  lassign $item domain flops
  lassign [lindex $ends $index] head tail
  set inner {}
  foreach inst $flops {
    if { ![dict exists $taken $inst] } {
      lappend inner $inst
    }
  }
  lappend ended [list $domain [concat [list $head] $inner [list $tail]]]
  incr index
}
set chains $ended

# STITCHING
# SDFH has only QN, so each link inverts. A chain never ends on the first
# stage of a synchronizer, whose output would reach a scan port directly.
# A scan input drives its chain through a buffer at the port, the one that
# buffer_ports gave it or a new one.
set ::added_buffers 0
proc port_buffer_output { net index } {
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]] } {
      return [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_in_buffer_$index"]
  lassign [port_xy "scan_in\[$index\]"] x y
  set core [$block getCoreArea]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - 1000) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - 1000) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block "scan_in_buffered\[$index\]"]
  [$buffer findITerm Y] connect $out
  incr ::added_buffers
  return $out
}

set removed_ties 0
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach item $chains {
  lassign $item domain flops
  if { [llength $flops] == 0 } {
    utl::error FLW 943 "Chain $index has no flops."
  }
  set moves 0
  while { [first_sync_stage [lindex $flops end] $domain] } {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    incr moves
    if { $moves > 3 } {
      utl::error FLW 944 "Chain $index ends on synchronizer stages."
    }
  }

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set in_net [$scan_in getNet]
  if { $in_net == "NULL" } {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  set previous [port_buffer_output $in_net $index]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties scan_out low. The port, or the port buffer in front of it,
  # leaves the tie net for the chain's last QN, and an unloaded tie is removed.
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set load $scan_out
  set net [$scan_out getNet]
  while { $net != "NULL" } {
    set driver [net_driver $net]
    if { $driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set load [[$driver getInst] findITerm A]
    set net [$load getNet]
  }
  if { $net != "NULL" } {
    $load disconnect
    set loads [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
    set driver [net_driver $net]
    if { $loads == 0 && $driver != "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
      incr removed_ties
    }
  }
  $load connect $previous

  puts $report "chain $index $domain [llength $flops] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  lappend lengths [llength $flops]
  incr index
}
close $report

set core_lengths [lrange $lengths 0 14]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
puts "Scan: core_clk chains of $shortest to $longest flops, fab_clk chain of [lindex $lengths 15]"
puts "Scan: $removed_ties scan_out tie cells removed, $::added_buffers scan_in buffers added"
if { $::added_buffers > 0 } {
  global_connect
}
if { $longest > 1.1 * $shortest } {
  utl::error FLW 945 "Core chains differ by more than 10%."
}
