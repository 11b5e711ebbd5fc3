#!/usr/bin/env bash
# Runs sign-off on the sources and the flow through placement side by side,
# then the checks on the placed database. Any failing step fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/test
start=$(date +%s)
failed=0
placed_odb=build/flow/results/asap7/cromarty_mtc/base/3_place.odb

step() {
  local name=$1
  shift
  local begin=$(date +%s)
  if "$@" > build/test/$name.log 2>&1; then
    echo "PASS $name ($(( $(date +%s) - begin )) s)"
  else
    echo "FAIL $name ($(( $(date +%s) - begin )) s)"
    tail -40 build/test/$name.log
    return 1
  fi
}

rtl_checks() {
  local result=0
  step xcheck make xcheck || result=1
  step xcheck_fault make xcheck-fault || result=1
  step xbench make xbench || result=1
  step xbench_fault make xbench-fault || result=1
  return $result
}

scan_checks() {
  local result=0
  step scan_sim make scan-sim || result=1
  step scan_sim_fault make scan-sim-fault || result=1
  return $result
}

# SOURCES AND FLOW
step signoff signoff run signoff/cromarty_mtc.toml --only lock,design,bench,coverage,mutants -j 5 \
  --out build/test/signoff &
sources=$!
rtl_checks &
rtl=$!
step place make place
placed=$?

# PLACED DATABASE
if [ $placed -eq 0 ]; then
  scan_checks &
  scan=$!
  step flow_checks make flow-checks || failed=1
  step early make early || failed=1
  step check_floorplan make check-floorplan || failed=1
  step check_floorplan_fault make check-floorplan-fault || failed=1
  step power_sources make power-sources || failed=1
  step power_sources_fault make power-sources-fault || failed=1
  step vt_share make vt-share VT_DB=$placed_odb || failed=1
  step vt_share_fault make vt-share-fault VT_DB=$placed_odb || failed=1
  step reset_align make reset-align || failed=1
  step reset_align_fault make reset-align-fault || failed=1
  wait $scan || failed=1
else
  failed=1
fi
wait $rtl || failed=1
wait $sources || failed=1

echo "tests took $(( $(date +%s) - start )) s"
exit $failed
