# TREE TRIM
# The tree builder balances the clock gates' subtrees against the ungated
# registers by padding branches with chains of delay buffers (delaybuf_*). In
# run 06 it overshot: the slot gates of track_assoc sat behind five of them
# and clocked their registers at 403 ps, while the head registers of
# conv_engine, with none, were clocked at 290 ps (skew 113 ps against 80,
# insertion 403 ps against 350).
#
# Here each padding buffer is taken out, latest branch first, while every
# register below it would still be clocked no earlier than the floor: the
# earliest register arrival of the tree plus a margin. Arrivals are the slow
# corner's with the placement estimate, and are timed again after each round.
# The buffer's output loads move to its input net, and the buffer and its
# output net are removed.

set trim_margin 20.0
set trim_rounds 12

proc ::trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Latest rise arrival of a pin over the corners loaded, in seconds.
proc ::trim_arrival {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin arrival_max_rise]
}

# Register clock pins below a net, through buffers, inverters and clock gates.
proc ::trim_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

set block [ord::get_db_block]
set removed 0
for {set round 0} {$round < $trim_rounds} {incr round} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Floor: the earliest register clock arrival of core_clk.
  set clock_net [[$block findBTerm core_clk] getNet]
  set all_sinks [::trim_sinks $clock_net]
  set times [lmap iterm $all_sinks {::trim_arrival $iterm}]
  set floor [expr {[tcl::mathfunc::min {*}$times] + $trim_margin}]
  set latest [tcl::mathfunc::max {*}$times]
  utl::info FLW 960 [format "Tree trim round %d: core_clk registers %.1f to %.1f ps." \
    $round [tcl::mathfunc::min {*}$times] $latest]

  # Candidates, latest branch first. A branch is taken once a round, and
  # nothing below a buffer already taken in the round.
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    set sinks [::trim_sinks [$output getNet]]
    if {[llength $sinks] == 0} {
      continue
    }
    set sink_times [lmap iterm $sinks {::trim_arrival $iterm}]
    set delay [expr {[::trim_arrival $output] - [::trim_arrival $input]}]
    set earliest [tcl::mathfunc::min {*}$sink_times]
    if {$earliest - $delay < $floor} {
      continue
    }
    lappend candidates [list [tcl::mathfunc::max {*}$sink_times] $inst $sinks]
  }
  if {[llength $candidates] == 0} {
    break
  }
  set touched {}
  set taken 0
  foreach item [lsort -real -decreasing -index 0 $candidates] {
    lassign $item late inst sinks
    set overlap 0
    foreach iterm $sinks {
      if {[dict exists $touched [$iterm getInst]]} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      continue
    }
    foreach iterm $sinks {
      dict set touched [$iterm getInst] 1
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      $iterm disconnect
      $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr taken
  }
  incr removed $taken
  if {$taken == 0} {
    break
  }
}
estimate_parasitics -placement
utl::info FLW 961 "Tree trim took out $removed padding buffers."
