#!/bin/bash
# Builds both levels to GDS and their views, then runs sign-off at each level and the
# project's own checks, one after another, and ends with a count.
cd "$(dirname "$0")/.."
mkdir -p build/signoff_all
rm -f build/signoff_all/*.result
jobs=${SIGNOFF_JOBS:-4}

step() {
  local name=$1
  shift
  local log=build/signoff_all/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "pass" > "build/signoff_all/$name.result"
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    echo "fail" > "build/signoff_all/$name.result"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# layouts
step build-slice make gds-slice views-slice
step build-top make gds-top views-top

# sign-off, one level at a time
step signoff-slice signoff run signoff/acl_slice.toml -j "$jobs" --out build/signoff/acl_slice
step signoff-top signoff run signoff/harrier_acl.toml -j "$jobs" --out build/signoff/harrier_acl

# the project's own checks
step targets make -k targets
step scan-shift-slice make scan-shift-slice
step scan-shift-top make scan-shift-top
step fourstate make fourstate

echo
passed=$(grep -l pass build/signoff_all/*.result | wc -l)
failed=$(grep -l fail build/signoff_all/*.result | wc -l)
for result in $(grep -l fail build/signoff_all/*.result); do
  echo "failed: $(basename "$result" .result)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
