#!/bin/sh
# The flat clock check must fail when one register of the slice is clocked straight from
# the slice's clk pin, ahead of the slice's tree, and when the constraints give the port
# budgets no mean-arrival reference that it can move to the top's registers. The other
# settings of the check come from the environment. Usage: targets_flat.sh SLICE_NETLIST
# FOLDER RUN
set -e
netlist=$1
folder=$2
run=$3
mkdir -p "$folder"

awk '!done && sub(/\.CLK\(clknet_leaf_[0-9]+_clk\)/, ".CLK(clk)") { done = 1 } { print }' \
  "$netlist" > "$folder/early.v"
if cmp -s "$netlist" "$folder/early.v"; then
  echo "targets_flat: the altered netlist is unchanged"
  exit 1
fi

status=0
BLOCK_NETLIST="$folder/early.v" REPORT_DIR="$folder/reports" \
  $run scripts/targets/flat_timing.tcl > "$folder/check.log" 2>&1 || status=$?
if [ "$status" -ne 1 ] || ! grep -q "^FAIL: skew of clk" "$folder/check.log"; then
  echo "targets_flat: the check did not fail on the early register (exit $status)"
  tail -5 "$folder/check.log"
  exit 1
fi
grep "^FAIL: skew" "$folder/check.log"

sed 's/\[at_mean_arrival \([a-z]*\)\]/[list -clock \1]/' "$SDC_FILE" > "$folder/no_reference.sdc"
if grep -q at_mean_arrival "$folder/no_reference.sdc" || cmp -s "$SDC_FILE" "$folder/no_reference.sdc"; then
  echo "targets_flat: the constraints without a reference were not written"
  exit 1
fi
status=0
BLOCK_NETLIST="$netlist" SDC_FILE="$folder/no_reference.sdc" REPORT_DIR="$folder/reports_sdc" \
  $run scripts/targets/flat_timing.tcl > "$folder/check_sdc.log" 2>&1 || status=$?
if [ "$status" -ne 1 ] || ! grep -q "^FAIL: no at_mean_arrival call" "$folder/check_sdc.log"; then
  echo "targets_flat: the check did not fail on constraints without a reference (exit $status)"
  tail -5 "$folder/check_sdc.log"
  exit 1
fi
grep "^FAIL: no at_mean_arrival" "$folder/check_sdc.log"
echo "targets_flat: the check failed as it must, in both cases"
