#!/usr/bin/env bash
# The project's own checks on the finished layout, for the targets that the
# sign-off command does not measure. Every check runs, and any failure fails.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/own_checks
final=${FINAL_ODB:-build/flow/results/asap7/cromarty_mtc/${SIGNOFF_LAYOUT:-eco}/6_final.odb}
failed=0

check() {
  local name=$1
  shift
  if make --no-print-directory "$@" > build/own_checks/$name.log 2>&1; then
    grep -h "^CHECK" build/own_checks/$name.log
  else
    grep -h "^CHECK" build/own_checks/$name.log
    echo "FAIL $name (build/own_checks/$name.log)"
    failed=1
  fi
}

# PLACED DATABASE
check flow_checks flow-checks
check check_floorplan check-floorplan
check power_sources power-sources

# CLOCK TREE
check clock_tree_cts clock-tree
check clock_tree_fault clock-tree-fault

# FINISHED LAYOUT
check clock_tree clock-tree CLOCK_DB=$final
check clock_tree_spef_fault clock-tree-spef-fault CLOCK_DB=$final
check vt_share vt-share VT_DB=$final
check scan_sim scan-sim PLACED_ODB=$final

# HAND-OFF VIEWS
check liberty liberty-check FINAL_ODB=$final
check abutment abutment-check FINAL_ODB=$final

# RTL AND NETLIST
check xcheck xcheck
check reset_align reset-align
exit $failed
