#!/usr/bin/env bash
set -euo pipefail

netlist=$1
work=$2
python=${PYTHON:-python3}
mkdir -p $work

# SYNCHRONIZERS THAT FAN OUT DIRECTLY
status=0
$python scripts/reset_align.py --work $work/unaligned \
  --replace rtl/reset_sync.sv=tests/cases/checks/reset_sync_unaligned.sv > $work/unaligned.txt || status=$?
cat $work/unaligned.txt
for reset in core_rst_n chain_rst_n fab_rst_n; do
  if [ $status -eq 0 ] || ! grep -q "^CHECK reset_align FAIL .*$reset: after 0 plain flops behind" $work/unaligned.txt; then
    echo "reset_align passed a synchronizer of $reset that fans out directly"
    exit 1
  fi
done

# A FLOP FED FROM THE RESET PIN
awk '/^module cromarty_mtc\(/ { top = 1 }
     top && /^endmodule/ { print "  DFFHQNx1_ASAP7_75t_L fault_reset_tap (.CLK(core_clk), .D(chain_rst_n), .QN());"; top = 0 }
     { print }' $netlist > $work/reset_tap.v
grep -q fault_reset_tap $work/reset_tap.v
status=0
$python scripts/reset_align.py --work $work/reset_tap --netlist $work/reset_tap.v > $work/reset_tap.txt || status=$?
cat $work/reset_tap.txt
if [ $status -eq 0 ] || ! grep -q "^CHECK reset_align FAIL .*chain_rst_n reaches fault_reset_tap/D .*without crossing a flop" $work/reset_tap.txt; then
  echo "reset_align passed chain_rst_n reaching a flop input directly"
  exit 1
fi

echo "reset_align failed on both bad inputs, as it must"
