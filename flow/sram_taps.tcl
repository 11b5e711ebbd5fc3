# SRAM CLOCK TAPS
# Each SRAM clock pin joins the output of an ungated tree buffer near it whose
# arrival is closest to the registers' mean minus the lead below. The early clock
# gives the SRAM inputs most of their 50 ps hold, and the read paths gain the same.
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max
set sram_lead 40e-12
set sram_reach 40.0

proc ::tap_arrival {pin_name} {
  set pin [sta::find_pin $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk]} {
    return ""
  }
  set corners [dict get $times core_clk]
  foreach corner [dict keys $corners] {
    if {[string match -nocase *slow* $corner]} {
      return [dict get $corners $corner]
    }
  }
  return [lindex [dict values $corners] 0]
}

proc ::driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Candidate taps are the outputs of every buffer of the ungated core_clk tree,
# found by walking from the clock port through buffers only.
set block [ord::get_db_block]
set taps {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ![dict exists $taps $output]} {
      dict set taps $output 1
      lappend pending $output
    }
  }
}

set register_times {}
foreach pin [sta::all_registers -clock_pins] {
  set time [::tap_arrival [sta::get_full_name $pin]]
  if {$time ne ""} {
    lappend register_times $time
  }
}
if {![llength $register_times]} {
  utl::error FLW 978 "No core_clk register arrival found."
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set target [expr {$register_mean - $sram_lead}]
utl::info FLW 973 "core_clk register mean arrival [format %.1f [expr {$register_mean * 1e12}]] ps over [llength $register_times] pins, [dict size $taps] candidate tap nets."

# The pins were taken off the clock net before the tree was built.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] eq "NULL"} {
      lappend sram_pins $iterm
    }
  }
}
if {[llength $sram_pins] != 9} {
  utl::error FLW 977 "Expected 9 unconnected SRAM clock pins, found [llength $sram_pins]."
}

# Each tap's arrival is read before any SRAM joins it. A pin that lands more
# than 15 ps off its target tries another tap, with the error it saw added to
# its estimate, for up to three rounds. No two SRAMs share a tap.
set units [$block getDbUnitsPerMicron]
set tap_times {}
foreach net [dict keys $taps] {
  set driver [::driver_iterm $net]
  set time [::tap_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$time ne ""} {
    lassign [$driver getAvgXY] found dx dy
    dict set tap_times $net [list [expr {$time * 1e12}] $dx $dy]
  }
}
set target_ps [expr {$target * 1e12}]
set unsettled $sram_pins
set bias {}
set tried {}
set best_tap {}
for {set round 1} {$round <= 3 && [llength $unsettled]} {incr round} {
  set used {}
  foreach iterm $sram_pins {
    if {[$iterm getNet] ne "NULL"} {
      dict set used [[$iterm getNet] getName] 1
    }
  }
  set predicted {}
  foreach iterm $unsettled {
    lassign [$iterm getAvgXY] found x y
    set pin_bias [expr {[dict exists $bias $iterm] ? [dict get $bias $iterm] : 0.0}]
    set best ""
    set best_cost 1e30
    dict for {net place} $tap_times {
      lassign $place time dx dy
      if {[dict exists $used [$net getName]] || [dict exists $tried $iterm [$net getName]]} {
        continue
      }
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($units)}]
      # The new wire adds about 0.5 ps/um on M5 with the pin load, and a tap
      # beyond the reach also costs routing.
      set arrival [expr {$time + 0.5 * $distance + $pin_bias}]
      set cost [expr {abs($arrival - $target_ps) + max(0.0, $distance - $sram_reach)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      utl::error FLW 974 "No tap found for [[$iterm getInst] getName]."
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $best
    dict set used [$best getName] 1
    dict set tried $iterm [$best getName] 1
    dict set predicted $iterm $best_arrival
  }

  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set still {}
  foreach iterm $unsettled {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [expr {[::tap_arrival $name] * 1e12}]
    utl::info FLW 975 "Round $round: $name on [[$iterm getNet] getName] arrives [format %.1f [expr {$arrival - $register_mean * 1e12}]] ps from the register mean."
    set error [expr {abs($arrival - $target_ps)}]
    if {![dict exists $best_tap $iterm] || $error < [lindex [dict get $best_tap $iterm] 1]} {
      dict set best_tap $iterm [list [$iterm getNet] $error]
    }
    if {$error > 15.0} {
      dict set bias $iterm [expr {[dict exists $bias $iterm] ? [dict get $bias $iterm] : 0.0} + $arrival - [dict get $predicted $iterm]]
      lappend still $iterm
    }
  }
  set unsettled $still
}

# Each pin keeps the best tap it tried.
dict for {iterm entry} $best_tap {
  set net [lindex $entry 0]
  if {[$iterm getNet] ne $net} {
    $iterm disconnect
    $iterm connect $net
  }
  utl::info FLW 976 "[[$iterm getInst] getName] clock on [$net getName], [format %.1f [lindex $entry 1]] ps from its target."
}
estimate_parasitics -placement
