# Timing ECO on the routed database by threshold-voltage swaps alone. The L
# and SL cells of the kit differ only in their implant layers, so a swap keeps
# every pin and wire, and the routed layout stays as detailed routing left it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# One set of RC rules serves both corners, and each corner reads it for
# itself, since a single read left the fast corner's hold 6 ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_in.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco_in.spef
}

# TARGETS
# Sign-off read run 11's layout 4.5 ps worse in setup than the flow's last
# estimate, so the swaps aim a few picoseconds past zero. Slacks in ps.
set setup_target 3
set hold_target 5
set hold_keep_setup 20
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

# HOLD
# Each path short of the hold target gets its SL cells back in L where the
# cell's setup slack is 20 ps past the target. The candidates are all chosen
# before the first swap, in one pass, because after hold swaps the timer read
# setup 413 ps worse than a new session on the same database (run 11's
# layout), and the final report times the result afresh.
lassign [short_path_cells min $hold_target] ends paths
set chosen {}
foreach name [lsort -unique [concat {*}$paths]] {
  set inst [$block findInst $name]
  if {[flavour $inst] ne "SL" || [vt_twin [$inst getMaster] L] eq ""} {
    continue
  }
  set pin [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
  if {$pin ne "" && [get_property $pin slack_max] >= $setup_target + $hold_keep_setup} {
    lappend chosen $inst
  }
}
foreach inst $chosen {
  $inst swapMaster [vt_twin [$inst getMaster] L]
  lappend swaps [list [$inst getName] SL L hold]
}
utl::info FLW 982 "Hold: $ends endpoints, [llength $chosen] cells to L."

# RECORD
set record [open $::env(REPORTS_DIR)/5_eco_swaps.rpt w]
foreach swap $swaps {
  puts $record [join $swap "\t"]
}
close $record
utl::info FLW 983 "ECO: [llength $swaps] swaps, listed in 5_eco_swaps.rpt."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
