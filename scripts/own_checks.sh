#!/usr/bin/env bash
# The project's own checks on the finished layout, for the targets that the
# sign-off command does not measure. Every check runs, and any failure fails.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/own_checks
failed=0

for target in check-floorplan power-sources clock-tree vt-share scan-sim xcheck reset-align; do
  if make --no-print-directory $target > build/own_checks/$target.log 2>&1; then
    grep -h "^CHECK" build/own_checks/$target.log
  else
    grep -h "^CHECK" build/own_checks/$target.log
    echo "FAIL $target (build/own_checks/$target.log)"
    failed=1
  fi
done
exit $failed
