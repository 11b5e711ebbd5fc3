# SRAM CLOCK TAPS
# Each SRAM clock pin is driven from an ungated tree buffer near it and padded
# to arrive at the registers' mean minus the lead below. The early clock gives
# the SRAM inputs part of their 50 ps hold, and the read paths gain the same.
# With a lead of 40 ps, run 12's routed SRAM pins arrived 245.9 to 249.6 ps
# and its latest register 327.7 ps, 81.8 ps of skew against 80, while the
# registers alone spread 47.9 ps. A lead of 25 ps puts the pins about 15 ps
# later, and hold buffers give the SRAM inputs the rest.
source /opt/signoff/sdc.tcl
sta::worst_slack_cmd max
set sram_lead 25e-12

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
# found by walking from the clock port through buffers only. Trunk nets that
# feed other trunk buffers are left out, since a load there would shift a
# whole branch of the trunk.
set block [ord::get_db_block]
set taps {}
set seen {}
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
    if {$output eq "NULL" || [dict exists $seen $output]} {
      continue
    }
    dict set seen $output 1
    lappend pending $output
    set inner 0
    foreach load [$output getITerms] {
      if {![$load isOutputSignal] && [string match clktrunk_* [[$load getInst] getName]]} {
        set inner 1
      }
    }
    if {!$inner} {
      dict set taps $output 1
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

# Each pin gets a buffer of its own at the macro's edge. An SRAM clock pin
# takes about 25 fF, and hung straight on a leaf net it delayed the clock gates
# on that net by 60 ps. The tap now carries one buffer input and its wire.
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set buffers {}
set index 0
foreach iterm $sram_pins {
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set net [odb::dbNet_create $block sram_clock_buffer_${index}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set buffers $iterm $buffer
  incr index
}

proc ::sram_tap_connect {buffer net} {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
}

# CHOICE OF TAP
# Each buffer hangs on the nearest tap that reaches it early enough, counting
# about 20 ps for the buffer and its pin, and the tap's wire to the buffer as
# an RC line on M5. A pin that still lands late tries again with the error it
# saw added, for up to three rounds.
set units [$block getDbUnitsPerMicron]
set target_ps [expr {$target * 1e12}]
set tap_times {}
foreach net [dict keys $taps] {
  set driver [::driver_iterm $net]
  set time [::tap_arrival "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  if {$time ne ""} {
    lassign [$driver getAvgXY] found dx dy
    dict set tap_times $net [list [expr {$time * 1e12}] $dx $dy]
  }
}
set unsettled [dict keys $buffers]
set bias {}
for {set round 1} {$round <= 3 && [llength $unsettled]} {incr round} {
  set used {}
  dict for {iterm buffer} $buffers {
    if {[[$buffer findITerm A] getNet] ne "NULL"} {
      dict set used [[$buffer findITerm A] getNet] 1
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
      if {[dict exists $used $net]} {
        continue
      }
      set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($units)}]
      set arrival [expr {$time + 20.0 + 0.02 * $distance + 0.0017 * $distance * $distance + $pin_bias}]
      set cost [expr {$arrival <= $target_ps ? $distance : 1e6 + $arrival}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
        set best_arrival $arrival
      }
    }
    if {$best eq ""} {
      utl::error FLW 974 "No tap found for [[$iterm getInst] getName]."
    }
    ::sram_tap_connect [dict get $buffers $iterm] $best
    dict set used $best 1
    dict set predicted $iterm $best_arrival
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set still {}
  foreach iterm $unsettled {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set arrival [expr {[::tap_arrival $name] * 1e12}]
    utl::info FLW 975 [format "Tap round %d: %s on %s arrives %.1f ps from its target." \
      $round $name [[[[dict get $buffers $iterm] findITerm A] getNet] getName] [expr {$arrival - $target_ps}]]
    if {$arrival - $target_ps > 8.0} {
      dict set bias $iterm [expr {[dict exists $bias $iterm] ? [dict get $bias $iterm] : 0.0} + $arrival - [dict get $predicted $iterm]]
      lappend still $iterm
    }
  }
  set unsettled $still
}

# SRAM PADS
# Padding buffers in front of each SRAM buffer bring its pin to the target
# within about half a pad, as at the trunk taps.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set pad_delay 17.0
set pads {}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set changed 0
  dict for {iterm buffer} $buffers {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set error [expr {[::tap_arrival $name] * 1e12 - $target_ps}]
    utl::info FLW 975 [format "Pad round %d: %s arrives %.1f ps from its target." $round $name $error]
    set count [expr {int(round(-$error / $pad_delay))}]
    set own [expr {[dict exists $pads $iterm] ? [dict get $pads $iterm] : {}}]
    while {$count < 0 && [llength $own]} {
      set pad [lindex $own end]
      set own [lrange $own 0 end-1]
      set in_net [[$pad findITerm A] getNet]
      set out_net [[$pad findITerm Y] getNet]
      foreach term [$out_net getITerms] {
        if {![$term isOutputSignal]} {
          set load $term
        }
      }
      $load disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $out_net
      $load connect $in_net
      incr count
      incr changed
    }
    for {} {$count > 0} {incr count -1} {
      set input [$buffer findITerm A]
      set pad [odb::dbInst_create $block $pad_master "[$buffer getName]_pad[llength $own]"]
      set net [odb::dbNet_create $block "[$buffer getName]_pad[llength $own]_net"]
      $net setSigType CLOCK
      [$pad findITerm A] connect [$input getNet]
      [$pad findITerm Y] connect $net
      $input disconnect
      $input connect $net
      lassign [$buffer getLocation] x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      lappend own $pad
      incr changed
    }
    dict set pads $iterm $own
  }
  if {$changed == 0} {
    break
  }
}
estimate_parasitics -placement
sta::worst_slack_cmd max
dict for {iterm buffer} $buffers {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set error [expr {[::tap_arrival $name] * 1e12 - $target_ps}]
  utl::info FLW 976 [format "%s clock %.1f ps from its target, %d pads." [[$iterm getInst] getName] $error [llength [dict get $pads $iterm]]]
}
