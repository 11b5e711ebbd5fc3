#!/usr/bin/env bash
# Moves chain_out_data[5] off its partner's y in a copy of the placed database
# and expects check_floorplan to fail on it, and on a flow report with an
# unreadable line.
set -euo pipefail

placed=$1
synth=$2
flow_checks=$3
scratch=build/pd/fault
mkdir -p $scratch

cat > $scratch/move_pin.tcl <<EOF
read_db $placed
set box [lindex [[lindex [[[ord::get_db_block] findBTerm {chain_out_data[5]}] getBPins] 0] getBoxes] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set x [expr { ([\$box xMin] + [\$box xMax]) / 2.0 / \$dbu }]
set y [expr { ([\$box yMin] + [\$box yMax]) / 2.0 / \$dbu + 0.384 }]
place_pin -pin_name {chain_out_data[5]} -layer [[\$box getTechLayer] getName] -location [list \$x \$y] -force_to_die_boundary
write_db $scratch/moved_pin.odb
EOF
openroad -no_init -no_splash -exit $scratch/move_pin.tcl > $scratch/move_pin.log 2>&1

status=0
openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --placed $scratch/moved_pin.odb \
  --synth $synth --config flow/config.mk --flow-checks $flow_checks > $scratch/moved_pin.log 2>&1 || status=$?
if [ $status -eq 0 ] || ! grep -q "^FAIL chain_pins:.*chain_out_data\[5\]" $scratch/moved_pin.log; then
  echo "check_floorplan passed a moved chain pin"
  exit 1
fi
grep "^FAIL" $scratch/moved_pin.log

cp $flow_checks $scratch/flow_checks.rpt
echo "setup slack looked fine" >> $scratch/flow_checks.rpt
status=0
openroad -no_init -no_splash -exit -python scripts/check_floorplan.py --placed $placed \
  --synth $synth --config flow/config.mk --flow-checks $scratch/flow_checks.rpt > $scratch/bad_report.log 2>&1 || status=$?
if [ $status -eq 0 ] || ! grep -q "^FAIL flow_checks: unparsed line" $scratch/bad_report.log; then
  echo "check_floorplan passed an unparsed report line"
  exit 1
fi
grep "^FAIL" $scratch/bad_report.log

echo "check_floorplan failed on both bad inputs, as it must"
