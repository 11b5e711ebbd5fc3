# Timing ECO on the routed database. The L and SL cells of the kit differ only
# in their implant layers, so a threshold-voltage swap keeps every pin and
# wire. Setup is mended by swaps. Hold short of its target is mended by
# buffers, which the router of flow/eco_route.tcl then routes with the whole
# block.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# The routed block's own SPEF, which the flow's final report extracted. Each
# corner reads it for itself, since a single read left the fast corner's hold
# 6 ps off. The ECO extracts nothing itself: the extractor rewrote every wire
# of run 13's database in path order, and the eco variant's DEF, at 1000 units
# a micron against the database's 4000, then lost 15 M2 shapes on their way
# into the GDS (sign-off lvs, gds/wires).
if {![file readable $::env(RESULTS_DIR)/5_eco_in.spef]} {
  utl::error FLW 995 "No SPEF of the routed block: $::env(RESULTS_DIR)/5_eco_in.spef."
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in.spef
}

# TARGETS
# Slacks in ps. The ECO judges the routed wires, and any edit is followed by a
# new route of the whole block, which moves every wire: sign-off read setup
# 4.4 ps and hold 1.0 ps worse on such a new route than the ECO had read
# before it (+9.0 and +0.1 ps). Setup and hold therefore each get a margin,
# and hold is repaired wherever it is short of its margin, not only where it
# is missed.
set setup_target 10
set hold_target 5
set pass_limit 8

proc eco_report {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 980 [format "%s: setup %.1f ps, hold %.1f ps, slew %d, capacitance %d." $label \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# The master of the same cell in another threshold flavour, or nothing.
proc vt_twin {master flavour} {
  if {![regexp {^(.*)_ASAP7_75t_(L|SL|R)$} [$master getName] -> stem]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${stem}_ASAP7_75t_$flavour]
  if {$twin eq "NULL" || $twin eq $master} {
    return ""
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  return $twin
}

proc flavour {inst} {
  regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> flavour
  return $flavour
}

# Names of the cells that drive data along a path, after its launching
# register: no register, clock gate, clock net or kept cell. The path lists
# its pins from the end, with the launching clock's tree at its start.
proc path_cells {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set start 0
  foreach pin $pins index [lsearch -all $pins *] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[$pin is_driver] && $iterm ne "NULL" && [[[$iterm getInst] getMaster] isSequential]} {
      set start [expr {$index + 1}]
      break
    }
  }
  set cells {}
  foreach pin [lrange $pins $start end] {
    if {[$pin is_hierarchical] || ![$pin is_driver]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]] || [$inst isDoNotTouch]} {
      continue
    }
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
      continue
    }
    if {[$inst getName] ni $cells} {
      lappend cells [$inst getName]
    }
  }
  return $cells
}

# The cells of every path short of a target, read before any swap, since a
# swap frees the timer's paths.
proc short_path_cells {delay target} {
  set ends [find_timing_paths -path_delay $delay -slack_max $target \
    -group_path_count 100000 -endpoint_path_count 1]
  set paths [lmap path_end $ends {path_cells $path_end}]
  return [list [llength $ends] $paths]
}

eco_report "Before the ECO"
set swaps {}

# SETUP
# Each path short of the target gets every L cell on it in SL.
for {set pass 0} {$pass < $pass_limit} {incr pass} {
  lassign [short_path_cells max $setup_target] ends paths
  set count 0
  foreach name [lsort -unique [concat {*}$paths]] {
    set inst [$block findInst $name]
    if {[flavour $inst] ne "L"} {
      continue
    }
    set twin [vt_twin [$inst getMaster] SL]
    if {$twin ne ""} {
      $inst swapMaster $twin
      lappend swaps [list $name L SL setup]
      incr count
    }
  }
  utl::info FLW 981 "Setup pass $pass: $ends endpoints, $count cells to SL."
  if {$count == 0} {
    break
  }
}
eco_report "After the setup swaps"

# SLEW
# The block is routed again after any edit, which moves every wire. In run 15
# that took the worst pin of a 100-load net from 310.9 to 335.4 ps at FF,
# against the Liberty limit of 320 ps that sign-off applies. The ECO
# therefore works to 288 ps, a tenth below that limit, and the final SDC
# keeps this tighter limit.
set_max_transition 288 [current_design]

# Pins over their slew limit, from the timer's violator report at every
# corner. A line of the report that is neither a header nor a pin row stops
# the ECO, and so does a list that disagrees with the timer's violation count.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [string match "Pin *Limit*Slew*Slack" $line]
        || [regexp {^-+$} $line] || [regexp {^(Corner|Scene|Mode): } $line]} {
      continue
    }
    if {[regexp {^(\S+)(?:\s+\(\S+\))?\s+(-?[\d.e+-]+)\s+(-?[\d.e+-]+)\s+(-?[\d.e+-]+) \(VIOLATED\)$} \
        $line -> pin limit slew slack]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
      continue
    }
    utl::error FLW 992 "Unparsed line in the slew violator report: $line"
  }
  set count [sta::max_slew_violation_count]
  if {($count == 0) != ([llength $pins] == 0)} {
    utl::error FLW 993 "Slew report lists [llength $pins] pins, the timer counts $count violations."
  }
  return $pins
}

# The cell that drives a pin's net, or nothing for a port or a kept cell.
proc net_driver {pin_name} {
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set inst [$other getInst]
      if {[$inst isDoNotTouch]} {
        return ""
      }
      return $inst
    }
  }
  return ""
}

# Each violating pin's driver goes to SL, which drives the same wire faster
# and keeps every wire. Run 12 left 13 pins on one net driven by an INVx8 and
# one on a scan flop's output.
for {set pass 0} {$pass < 3} {incr pass} {
  set violators [slew_violators]
  set count 0
  foreach pin $violators {
    set inst [net_driver $pin]
    if {$inst eq "" || [flavour $inst] ne "L"} {
      continue
    }
    set twin [vt_twin [$inst getMaster] SL]
    if {$twin ne ""} {
      $inst swapMaster $twin
      lappend swaps [list [$inst getName] L SL slew]
      incr count
    }
  }
  utl::info FLW 994 "Slew pass $pass: [llength $violators] pins, $count drivers to SL."
  if {$count == 0} {
    break
  }
}
eco_report "After the slew swaps"

# Nets with a pin still over the limit, whose loads are split below.
set slew_nets {}
foreach pin [slew_violators] {
  if {[$block findBTerm $pin] ne "NULL"} {
    utl::warn FLW 953 "Slew over the ECO's limit at port $pin, which the ECO leaves to its port buffer."
    continue
  }
  set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 996 "Slew violation at $pin, which is no cell pin on a net."
  }
  set name [[$iterm getNet] getName]
  if {$name ni $slew_nets} {
    lappend slew_nets $name
  }
}

# SLEW SPLITS
# A net still over the slew limit after the swaps gets a BUFx10 (SL) for the
# half of its loads farthest from its driver, placed at their centre, or
# halfway to its load if it has one. Run 13
# left 16 pins up to 4.0 ps over on one net of 103 loads, driven by a BUFx10
# (SL) at the west edge. The split adds one buffer's delay to those loads.
proc split_far_loads {block net_name index} {
  set net [$block findNet $net_name]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] == 0} {
    utl::error FLW 997 "Net $net_name has no driver or no load to split."
  }
  lassign [$driver getAvgXY] found dx dy
  set ranked {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend ranked [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]

  # A single load gets its buffer halfway along the net.
  if {[llength $loads] == 1} {
    lassign [lindex $ranked 0] distance iterm x y
    set ranked [list [list $distance $iterm [expr {($x + $dx) / 2.0}] [expr {($y + $dy) / 2.0}]]]
    set far $ranked
  } else {
    set far [lrange $ranked 0 [expr {[llength $ranked] / 2 - 1}]]
  }
  set pins {}
  set sx 0.0
  set sy 0.0
  foreach item $far {
    lassign $item distance iterm x y
    lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set units [$block getDbUnitsPerMicron]
  set cx [expr {$sx / [llength $far] / $units}]
  set cy [expr {$sy / [llength $far] / $units}]
  insert_buffer -buffer_cell BUFx10_ASAP7_75t_SL -load_pins $pins -location [list $cx $cy] \
    -buffer_name eco_slew_$index -net_name eco_slew_net_$index
  utl::info FLW 998 [format "Slew split: %s, %d of %d loads behind eco_slew_%d at %.2f %.2f um." \
    $net_name [llength $far] [llength $loads] $index $cx $cy]
}

# CLOCK PIN SLEW
# A register whose clock pin reads over 58 ps at SS gets a copy of its leaf
# driver beside it, on the driver's own input nets, so that it stays at the
# same level of the tree. Sign-off limits clock-pin slew to 60 ps at TT, where
# these leaf nets read 5 to 9% under SS. In run 13 one requant register had
# 73.4 ps at SS at the end of a 3 kohm route, the next worst 55.9 ps.
set clock_slew_limit 58.0
set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isSequential]
      || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $clock_slew_limit} {
    lappend clock_pins [get_full_name $pin]
    utl::info FLW 979 [format "Clock pin %s: %.1f ps at SS." [get_full_name $pin] $slew]
  }
}

proc clone_leaf_driver {block pin_name index} {
  set load [sta::sta_to_db_pin [sta::find_pin $pin_name]]
  set net [$load getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[$driver getInst] isDoNotTouch]} {
    utl::error FLW 999 "Clock pin $pin_name has no leaf driver that the ECO may copy."
  }
  set source [$driver getInst]
  set clone [odb::dbInst_create $block [$source getMaster] eco_clock_$index]
  foreach iterm [$source getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy [odb::dbNet_create $block eco_clock_net_$index]
  $copy setSigType CLOCK
  [$clone findITerm [[$driver getMTerm] getName]] connect $copy
  lassign [$load getAvgXY] found x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  $load disconnect
  $load connect $copy
  utl::info FLW 988 [format "Clock pin %s moved from %s to its copy eco_clock_%d." \
    $pin_name [$source getName] $index]
}

# EDITS
# Cells that the ECO adds are placed and routed in an incremental global
# route, which must be open before the first edit.
proc open_edits {} {
  set ::before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  remove_fillers
  global_route -start_incremental
  set_dont_use $::env(DONT_USE_CELLS)
}

set edits [expr {[llength $slew_nets] || [llength $clock_pins]}]
if {$edits} {
  open_edits
  set index 0
  foreach net_name $slew_nets {
    split_far_loads $block $net_name $index
    incr index
  }
  set index 0
  foreach pin_name $clock_pins {
    clone_leaf_driver $block $pin_name $index
    incr index
  }
  eco_report "After the splits"
}

set hold_missed [expr {[sta::worst_slack_cmd min] * 1e12 < $hold_target}]

# HOLD BUFFERS
# Repair buffers the endpoints short of the hold target, and each endpoint
# that it leaves gets a series of BUFx2 cells at its pin, about 9 ps each at
# FF.
set metal_change [expr {$hold_missed || $edits}]
if {$hold_missed && !$edits} {
  open_edits
}
if {$hold_missed} {
  repair_timing -hold -setup_margin $setup_target -hold_margin $hold_target -verbose

  set ends [find_timing_paths -path_delay min -slack_max $hold_target \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set short {}
  foreach path_end $ends {
    lappend short [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
  set added 0
  foreach item $short {
    lassign $item pin slack
    set count [expr {int(ceil(($hold_target - $slack) / 9.0))}]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
        -buffer_name eco_hold_$added -net_name eco_hold_net_$added
      incr added
    }
  }
  utl::info FLW 984 "ECO hold: $added buffers at [llength $short] endpoints left by repair."
}
if {$metal_change} {

  # Cells that repair left as they were are locked while the legalizer runs,
  # so that only new and resized cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::before [$inst getName]]} {
      continue
    }
    if {[lindex [dict get $::before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  # The router keeps no old wire in place: given a routed net with a guide, it
  # routed run 11's nets again over their old wires and stopped at 1.5 million
  # violations. Every signal wire is therefore removed, and the router routes
  # the whole block from the guides, as in the flow.
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 986 "ECO: wires of $cleared nets removed for rerouting."
}

# RECORD
set record [open $::env(REPORTS_DIR)/5_eco_swaps.rpt w]
foreach swap $swaps {
  puts $record [join $swap "\t"]
}
close $record
utl::info FLW 983 "ECO: [llength $swaps] swaps, listed in 5_eco_swaps.rpt."

# The router runs in a session of its own, since beside the timer it went past
# the machine's 47 GB.
if {$metal_change} {
  orfs_write_db $::env(RESULTS_DIR)/5_eco_reroute.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_eco_reroute.sdc
} else {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
