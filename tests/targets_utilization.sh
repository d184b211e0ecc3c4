#!/bin/sh
# The utilization check must fail on a slice whose entry SRAM g_entry[20] is moved 10 um
# east, which widens the plain channel behind it past 12 um, and on a slice whose die
# is 5% wider than routed, which puts it under the design point.
# Usage: targets_utilization.sh DEF FOLDER RUN LEFS
set -e
def=$1
folder=$2
run=$3
lefs=$4
mkdir -p "$folder"

awk '/^    - g_entry\\\[20\\\]\.u_sram\.u_ram fakeram7_64x256/ && match($0, /\( [0-9]+ /) {
  x = substr($0, RSTART + 2, RLENGTH - 3) + 10000
  $0 = substr($0, 1, RSTART + 1) x substr($0, RSTART + RLENGTH - 1)
} { print }' "$def" > "$folder/moved.def"
if cmp -s "$def" "$folder/moved.def"; then
  echo "targets_utilization: the altered DEF is unchanged"
  exit 1
fi

status=0
LEVEL=acl_slice DEF_FILE="$folder/moved.def" LEF_FILES="$lefs" UTILIZATION_PCT=56 UTILIZATION_TOLERANCE_PCT=0.5 ASPECT_MAX=1.2 \
  PLAIN_CHANNEL_MAX_UM=12 $run scripts/targets/utilization.tcl > "$folder/check.log" 2>&1 || status=$?
if [ "$status" -ne 1 ] || ! grep -q "^FAIL: .*plain channels, the widest 12\." "$folder/check.log"; then
  echo "targets_utilization: the check did not fail on the moved SRAM (exit $status)"
  tail -5 "$folder/check.log"
  exit 1
fi
grep "^FAIL" "$folder/check.log"
echo "targets_utilization: the check failed as it must"

awk '/^DIEAREA/ { $7 = int($7 * 1.05) } { print }' "$def" > "$folder/wide.def"
if cmp -s "$def" "$folder/wide.def"; then
  echo "targets_utilization: the widened DEF is unchanged"
  exit 1
fi
status=0
LEVEL=acl_slice DEF_FILE="$folder/wide.def" LEF_FILES="$lefs" UTILIZATION_PCT=56 UTILIZATION_TOLERANCE_PCT=0.5 \
  ASPECT_MAX=1.2 PLAIN_CHANNEL_MAX_UM=12 $run scripts/targets/utilization.tcl > "$folder/wide.log" 2>&1 || status=$?
if [ "$status" -ne 1 ] || ! grep -q "^FAIL: utilization .*design point 56%" "$folder/wide.log"; then
  echo "targets_utilization: the check did not fail on the widened die (exit $status)"
  tail -5 "$folder/wide.log"
  exit 1
fi
grep "^FAIL" "$folder/wide.log"
echo "targets_utilization: the check failed on the widened die as it must"
