#!/bin/sh
# The drop check must fail on a slice fed at only one of its feed points on each net. The
# slice's analysis settings come from the environment, and the top's share is taken as
# zero, so that the slice alone must break the limit.
# Usage: targets_ir.sh FEEDS FOLDER RUN PYTHON MAX_PCT (FEEDS: the prefix of the feed files)
set -e
feeds=$1
folder=$2
run=$3
python=$4
limit=$5
mkdir -p "$folder"

for net in VDD VSS; do
  if [ ! -s "${feeds}_$net.src" ]; then
    echo "targets_ir: no feed points ${feeds}_$net.src; run the drop targets first"
    exit 1
  fi
  head -1 "${feeds}_$net.src" > "$folder/one_$net.src"
done
printf 'power_w 0\nparasitics extracted\ndrop VDD top 0 0 none\ndrop VSS top 0 0 none\n' > "$folder/top.txt"

SOURCE_DIR="$folder" FEEDS=one RESULT_FILE="$folder/slice.txt" \
  $run scripts/targets/ir_drop.tcl > "$folder/drop.log" 2>&1
status=0
$python scripts/targets/ir_sum.py --max-pct "$limit" --partition "$folder/slice.txt" --top "$folder/top.txt" \
  --nets VDD VSS > "$folder/check.log" 2>&1 || status=$?
if [ "$status" -ne 1 ] || ! grep -q "^FAIL: VDD drop" "$folder/check.log"; then
  echo "targets_ir: the check did not fail on the slice fed at one point (exit $status)"
  tail -5 "$folder/check.log"
  exit 1
fi
grep "^FAIL" "$folder/check.log"
echo "targets_ir: the check failed as it must"
