# TREE SNAPSHOT
# Saved ahead of the SRAM taps and repair, so that both can be rerun alone.
orfs_write_db $::env(RESULTS_DIR)/4_0_tree.odb
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] tree_trim.tcl]
source [file join [file dirname [info script]] sram_taps.tcl]
source [file join [file dirname [info script]] scan_reorder.tcl]

# GATED SUBTREE RULES
# The tree builder gives the root net of every tree the double-spacing rule,
# the subtrees behind the 1,000 or so clock gates too. Global routing counted
# those nets far above their width where the gates crowd, overflowed by up to
# 194 tracks a cell at u_csr's requant gates and dropped the rule there only in
# a second round (run 10). Nets behind a gate lose the rule, and the trunks
# from the ports keep it.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set current $net
  set gated 0
  while {!$gated} {
    set driver NULL
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set current [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$gated} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 968 "Took the non-default rule off $cleared clock nets behind clock gates."

# PORT BUDGETS
# The port delays count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again. SDC_FILE is unset at this stage.
set ::clock_tree_built 1
source $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
optimize_mirroring
utl::info FLW 972 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
