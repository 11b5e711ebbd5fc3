# Timing ECO on the routed database: repair with extracted parasitics, then
# reroute only the nets whose pins were added, resized or moved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_in.spef
# The kit has one set of RC rules, so one SPEF serves every corner.
read_spef $::env(RESULTS_DIR)/5_eco_in.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# PLACEMENT BEFORE REPAIR
set before {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# REPAIR
remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 5 -cap_margin 5 -verbose
utl::info FLW 982 "Slew and capacitance violations after design repair: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]."
repair_timing_helper -setup
repair_timing_helper -hold

# HOLD MISSES LEFT BY REPAIR
# Repair after the tree of run 07 stopped with RSZ-0064 at -29.9 ps on 300 scan
# inputs, where it found no move for thousands of iterations. Each endpoint
# still short of the margin gets a series of BUFx2 cells at its pin, about
# 9 ps each at FF, enough to cover its slack and the margin.
set hold_step 9e-12
set hold_margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
set added 0
set ends [find_timing_paths -path_delay min -slack_max $hold_margin \
  -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
foreach path_end $ends {
  set pin [$path_end pin]
  set count [expr {int(ceil(($hold_margin - [$path_end slack]) / $hold_step))}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list $pin] \
      -buffer_name eco_hold_$added -net_name eco_hold_net_$added
    incr added
  }
}
utl::info FLW 981 "ECO hold: $added buffers at [llength $ends] endpoints left by repair."

# Cells that repair left as they were are locked while the legalizer runs, so
# that only new and resized cells move, and are set back to placed after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} {
    continue
  }
  if {[lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

# REROUTE
# The router keeps every wire it finds, so the wires of each net on a changed
# cell are removed and routed again from the incremental guides.
set changed {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $now} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "ECO rerouting [dict size $changed] nets."

# The router runs in a session of its own (flow/eco_route.tcl). Beside the
# timer, the parasitics and the resizer, it went past the machine's 47 GB.
orfs_write_db $::env(RESULTS_DIR)/5_eco_repaired.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_repaired.sdc
