#!/bin/sh
# The product-rule check must fail on a slice in which one scan flop is moved onto the
# cell at its left, so that it has no free site on that side.
# Usage: targets_rules.sh DEF FOLDER RUN LEFS STUB_MAX_UM
set -e
def=$1
folder=$2
run=$3
lefs=$4
stub=$5
mkdir -p "$folder"

# the first scan flop whose left neighbour in the row is not fill, moved to touch it
awk '
  /^COMPONENTS/ { inside = 1 }
  /^END COMPONENTS/ { inside = 0 }
  { line[NR] = $0 }
  inside && /^    - / && match($0, /\( -?[0-9]+ -?[0-9]+ \)/) {
    split(substr($0, RSTART + 2, RLENGTH - 4), place, " ")
    if ($3 ~ /^SDFH/ && flop == 0) { flop = NR; fx = place[1]; fy = place[2] }
    if ($3 !~ /^(FILLER|DECAP|SDFH)/) { other[NR] = place[1] " " place[2] }
  }
  END {
    best = -1
    for (n in other) {
      split(other[n], p, " ")
      if (p[2] == fy && p[1] < fx && p[1] > best) { best = p[1] }
    }
    for (n = 1; n <= NR; n++) {
      if (n == flop && best >= 0) { sub(/\( -?[0-9]+ /, "( " best " ", line[n]) }
      print line[n]
    }
  }' "$def" > "$folder/crowded.def"
if cmp -s "$def" "$folder/crowded.def"; then
  echo "targets_rules: the altered DEF is unchanged"
  exit 1
fi

status=0
LEVEL=acl_slice DEF_FILE="$folder/crowded.def" LEF_FILES="$lefs" CLOCK_PORT=clk CLOCK_LAYERS="M5 M6" \
  STUB_MAX_UM=$stub PARTITIONS= RESERVE_LAYER= REPORT_FILE="$folder/report.txt" \
  $run scripts/targets/product_rules.tcl > "$folder/check.log" 2>&1 || status=$?
if [ "$status" -ne 1 ] || ! grep -q "^FAIL: padding, [0-9]* checked, [1-9]" "$folder/check.log"; then
  echo "targets_rules: the check did not fail on the crowded scan flop (exit $status)"
  tail -5 "$folder/check.log"
  exit 1
fi
grep "^FAIL: padding" "$folder/check.log"
echo "targets_rules: the check failed as it must"
