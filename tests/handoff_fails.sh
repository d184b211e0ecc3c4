#!/bin/sh
# The slice's hand-off must fail on copies of its inputs with one fault each: no routed
# database, a database that cannot be read, no typical view, a view older than the
# database, a fast view with the slow timing, and an abstract that lost a pin.
# The manifest must then refuse the level that failed.
# Usage: handoff_fails.sh FOLDER MAKE RESULTS VIEWS
set -e
folder=$1
make=$2
results=$3
views=$4
rm -rf "$folder"
mkdir -p "$folder"

for file in "$results/6_final.odb" "$results/6_final.v" "$results/6_final.gds" "$results/6_final.spef" \
  "$views/acl_slice.lef" "$views/acl_slice_SS.lib" "$views/acl_slice_TT.lib" "$views/acl_slice_FF.lib"; do
  if [ ! -s "$file" ]; then
    echo "handoff_fails: $file is missing, so the test cannot run"
    exit 1
  fi
done

# results linked, views copied with their times
prepare() {
  mkdir -p "$folder/$1/results" "$folder/$1/views"
  for file in "$results"/6_final.odb "$results"/6_final.v "$results"/6_final.gds "$results"/6_final.spef; do
    ln -s "$(realpath "$file")" "$folder/$1/results/"
  done
  cp -p "$views"/acl_slice.lef "$views"/acl_slice_SS.lib "$views"/acl_slice_TT.lib "$views"/acl_slice_FF.lib \
    "$folder/$1/views/"
}

# the hand-off of a prepared copy must fail with the given line in its output
expect_failure() {
  status=0
  $make --no-print-directory handoff-slice HANDOFF_DIR="$folder/$1/out" \
    HANDOFF_SLICE_RESULTS="$folder/$1/results" HANDOFF_SLICE_VIEWS="$folder/$1/views" \
    > "$folder/$1/make.log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] || ! grep -qE "$2" "$folder/$1/make.log"; then
    echo "handoff_fails: the hand-off did not fail as it must on $1 (exit $status)"
    tail -5 "$folder/$1/make.log"
    exit 1
  fi
  echo "$1: $(grep -E "$2" "$folder/$1/make.log" | head -1)"
}

prepare no_database
rm "$folder/no_database/results/6_final.odb"
expect_failure no_database "^FAIL: .*/6_final\.odb: missing or empty"

prepare bad_database
rm "$folder/bad_database/results/6_final.odb"
echo "no database" > "$folder/bad_database/results/6_final.odb"
touch -d "2000-01-01" "$folder/bad_database/results/6_final.odb"
expect_failure bad_database "\*\*\* .*handoff-slice.* Error"

prepare no_typical_view
rm "$folder/no_typical_view/views/acl_slice_TT.lib"
expect_failure no_typical_view "^FAIL: .*/acl_slice_TT\.lib: missing or empty"

prepare old_view
touch -d "2000-01-01" "$folder/old_view/views/acl_slice_FF.lib"
expect_failure old_view "^FAIL: .*/acl_slice_FF\.lib: older than"

prepare slow_fast_view
sed 's/^library (acl_slice_SS)/library (acl_slice_FF)/' "$views/acl_slice_SS.lib" > "$folder/slow_fast_view/views/acl_slice_FF.lib"
expect_failure slow_fast_view "^FAIL: acl_slice: the views are not in corner order"

prepare lost_pin
sed -E 's/^(  PIN|  END) scan_en$/\1 scan_enable/' "$views/acl_slice.lef" > "$folder/lost_pin/views/acl_slice.lef"
touch -r "$views/acl_slice.lef" "$folder/lost_pin/views/acl_slice.lef"
if cmp -s "$views/acl_slice.lef" "$folder/lost_pin/views/acl_slice.lef"; then
  echo "handoff_fails: the altered abstract is unchanged"
  exit 1
fi
expect_failure lost_pin "^FAIL: the LEF abstract of acl_slice differs from the netlist"

status=0
$make --no-print-directory handoff-manifest HANDOFF_DIR="$folder/no_database/out" HANDOFF_LEVELS=acl_slice \
  HANDOFF_SLICE_RESULTS="$folder/no_database/results" > "$folder/manifest.log" 2>&1 || status=$?
if [ "$status" -eq 0 ] || ! grep -q "^FAIL: .*no acl_slice.gds" "$folder/manifest.log" \
  || [ -e "$folder/no_database/out/MANIFEST.rst" ]; then
  echo "handoff_fails: the manifest did not refuse the failed hand-off (exit $status)"
  tail -5 "$folder/manifest.log"
  exit 1
fi
echo "manifest: $(grep "^FAIL" "$folder/manifest.log" | head -1)"

echo "handoff_fails: the hand-off failed as it must"
