#!/bin/sh
# The layout check must fail on a placed slice whose first entry SRAM is turned R0
# (pins to the core edge) instead of MY. Usage: check_layout_fails.sh DEF FOLDER RUN LEFS
set -e
def=$1
folder=$2
run=$3
lefs=$4
mkdir -p "$folder"

# turn g_entry[0] from FN (MY) to N (R0)
sed -E '/g_entry\\\[0\\\]\.u_sram\.u_ram fakeram7_64x256/ s/\) FN ;/) N ;/' "$def" > "$folder/turned.def"
if cmp -s "$def" "$folder/turned.def"; then
  echo "check_layout_fails: the altered DEF is unchanged"
  exit 1
fi

status=0
DEF_FILE="$folder/turned.def" TARGETS=flow/acl_slice/layout.targets \
  SETTINGS=flow/acl_slice/config.mk LEF_FILES="$lefs" \
  $run scripts/check_layout.tcl > "$folder/check.log" 2>&1 || status=$?
if [ "$status" -ne 1 ] || ! grep -q "^FAIL: macro g_entry[^ ]*0[^ ]*\.u_sram\.u_ram faces" "$folder/check.log"; then
  echo "check_layout_fails: the check did not fail on the turned SRAM (exit $status)"
  tail -5 "$folder/check.log"
  exit 1
fi
grep "^FAIL" "$folder/check.log"
echo "check_layout_fails: the check failed as it must"
