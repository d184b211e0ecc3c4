#!/bin/sh
# The utilization check must fail on a slice whose entry SRAM g_entry[20] is moved 8 um
# east, which widens the plain channel behind it past 12 um.
# Usage: targets_utilization.sh DEF FOLDER RUN LEFS
set -e
def=$1
folder=$2
run=$3
lefs=$4
mkdir -p "$folder"

awk '/^    - g_entry\\\[20\\\]\.u_sram\.u_ram fakeram7_64x256/ && match($0, /\( [0-9]+ /) {
  x = substr($0, RSTART + 2, RLENGTH - 3) + 8000
  $0 = substr($0, 1, RSTART + 1) x substr($0, RSTART + RLENGTH - 1)
} { print }' "$def" > "$folder/moved.def"
if cmp -s "$def" "$folder/moved.def"; then
  echo "targets_utilization: the altered DEF is unchanged"
  exit 1
fi

status=0
LEVEL=acl_slice DEF_FILE="$folder/moved.def" LEF_FILES="$lefs" UTILIZATION_MAX_PCT=56 ASPECT_MAX=1.2 \
  PLAIN_CHANNEL_MAX_UM=12 $run scripts/targets/utilization.tcl > "$folder/check.log" 2>&1 || status=$?
if [ "$status" -ne 1 ] || ! grep -q "^FAIL: .*plain channels, the widest 13\." "$folder/check.log"; then
  echo "targets_utilization: the check did not fail on the moved SRAM (exit $status)"
  tail -5 "$folder/check.log"
  exit 1
fi
grep "^FAIL" "$folder/check.log"
echo "targets_utilization: the check failed as it must"
