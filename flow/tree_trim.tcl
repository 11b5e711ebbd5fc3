# TREE TRIM
# The tree builder starts every tree below the trunk taps and the clock gates
# with a root buffer of its own, which then drives only the next level and
# adds about 20 ps. Each such buffer is taken out, and the tap or gate above it
# drives the next level itself.
set block [ord::get_db_block]
set trunk_prefix clktrunk

proc ::trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set removed 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]
      || [string match ${trunk_prefix}_* [$inst getName]]} {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [$in_net getSigType] ne "CLOCK"
      || [llength [$in_net getITerms]] != 2} {
    continue
  }
  set driver [::trim_driver $in_net]
  if {$driver eq "NULL"} {
    continue
  }
  set above [$driver getInst]
  if {![string match ${trunk_prefix}_* [$above getName]]
      && ![string match ICG* [[$above getMaster] getName]]} {
    continue
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr removed
}
utl::info FLW 961 "Tree trim took out $removed root buffers below the taps and gates."

# TAP BALANCE
# The trees below the taps differ in depth with their number of sinks, and the
# register taps lack the gate and its tree. Each tap is delayed by padding
# buffers at its input until the middle of its registers' arrivals meets the
# latest tap's as found in the first round. Arrivals are the slow corner's with
# the placement estimate.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set pad_rounds 6

# Register clock pins below a net, through buffers, inverters and clock gates.
proc ::trim_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|ICG|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $sinks
}

# Taps are the trunk buffers that drive no other trunk buffer.
set taps {}
foreach inst [$block getInsts] {
  if {![string match ${trunk_prefix}_* [$inst getName]]} {
    continue
  }
  set inner 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match ${trunk_prefix}_* [[$iterm getInst] getName]]} {
      set inner 1
    }
  }
  if {!$inner} {
    lappend taps $inst [::trim_sinks [[$inst findITerm Y] getNet]]
  }
}

set padded 0
set pad_delay 0.0
for {set round 0} {$round < $pad_rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set middles {}
  foreach {inst pins} $taps {
    set times [lmap pin $pins {get_property $pin arrival_max_rise}]
    dict set middles $inst [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $middles]]
  if {$round == 0} {
    set target $latest
  }
  utl::info FLW 966 [format "Tap balance round %d: tap middles %.1f to %.1f ps, target %.1f ps." \
    $round [tcl::mathfunc::min {*}[dict values $middles]] $latest $target]
  # The first round puts one pad at most on each tap, to measure its delay.
  if {$round > 0} {
    set delays {}
    foreach pad [$block getInsts] {
      if {[string match ${trunk_prefix}_pad_* [$pad getName]]} {
        set name [$pad getName]
        lappend delays [expr {[get_property [sta::find_pin $name/Y] arrival_max_rise]
          - [get_property [sta::find_pin $name/A] arrival_max_rise]}]
      }
    }
    set pad_delay [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
  set added 0
  dict for {inst middle} $middles {
    if {$round == 0} {
      set count [expr {$target - $middle > 15.0 ? 1 : 0}]
    } else {
      set count [expr {int(round(($target - $middle) / $pad_delay))}]
    }
    for {set k 0} {$k < $count} {incr k} {
      set input [$inst findITerm A]
      set pad [odb::dbInst_create $block $pad_master ${trunk_prefix}_pad_$padded]
      set net [odb::dbNet_create $block ${trunk_prefix}_pad_${padded}_net]
      $net setSigType CLOCK
      [$pad findITerm A] connect [$input getNet]
      [$pad findITerm Y] connect $net
      $input disconnect
      $input connect $net
      lassign [$inst getLocation] x y
      $pad setLocation $x $y
      $pad setPlacementStatus PLACED
      incr padded
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
utl::info FLW 967 [format "Tap balance added %d padding buffers of about %.1f ps." $padded $pad_delay]
estimate_parasitics -placement
