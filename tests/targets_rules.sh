#!/bin/sh
# The product-rule check must fail on each rule's fault, at one level. The level's
# settings come from the environment as targets.mk sets them (DEF_FILE and the rest).
# A fault counts when the check exits 1 with the rule's FAIL line and more violations
# than on the unaltered database.
# Usage: targets_rules.sh FOLDER RUN PYTHON
folder=$1
run=$2
python=$3
def=$DEF_FILE
alter="$python tests/targets_rules_alter.py"
mkdir -p "$folder"
rm -f "$folder"/*.log "$folder"/*.txt "$folder"/*.def "$folder"/*.expect "$folder"/*.status
failures=0

fail() {
  echo "targets_rules $LEVEL: $1"
  failures=$((failures + 1))
}

# run the check on one case: name, then settings that differ from the level's
check() {
  name=$1
  shift
  (env "$@" REPORT_FILE="$folder/$name.txt" $run scripts/targets/product_rules.tcl \
    > "$folder/$name.log" 2>&1; echo $? > "$folder/$name.status") &
}

violations() {
  sed -n "s/^[A-Z]*: $2, [0-9]* checked, \([0-9]*\) violations.*/\1/p" "$folder/$1.log" | head -1
}

# The case must fail on the rule with more violations than the base. Where a pattern
# is given, the rule's FAIL line must hold it instead, and where the altered DEF has a
# NAME.def.expect, a detail line may show the altered object instead.
expect() {
  name=$1
  rule=$2
  base=${3:-base}
  pattern=$4
  status=$(cat "$folder/$name.status" 2>/dev/null)
  found=$(violations "$name" "$rule")
  before=$(violations "$base" "$rule")
  if [ -n "$pattern" ]; then
    grep -q "^FAIL: $rule, .*$pattern" "$folder/$name.log" && found=1 && before=0
  fi
  if [ -s "$folder/$name.def.expect" ] \
      && grep "^  " "$folder/$name.log" | grep -qF "$(cat "$folder/$name.def.expect")"; then
    echo "$name: $(grep "^  " "$folder/$name.log" | grep -F "$(cat "$folder/$name.def.expect")" | head -1)"
    found=$((${before:-0} + 1))
  fi
  if [ "$status" != 1 ] || [ -z "$found" ] || [ "$found" -le "${before:-0}" ] \
      || ! grep -q "^FAIL: $rule, " "$folder/$name.log"; then
    fail "$name did not fail on $rule (exit $status, $found violations against ${before:-none})"
    tail -5 "$folder/$name.log"
    return
  fi
  echo "$name: $(grep "^FAIL: $rule, " "$folder/$name.log")"
}

if [ ! -r "$def" ]; then
  echo "targets_rules $LEVEL: no database $def"
  exit 1
fi

# ---------------------------------------------------------------- altered inputs

# a scan flop moved onto the cell at its left in the row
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
  fail "the crowded DEF is unchanged"
fi

# the clock faults, the rule below the kit and tracks off the kit's grid
below=$(echo "$CLOCK_LAYERS" | sed 's/^M\([0-9]\).*/\1/')
$alter off_layer "$def" "$folder/off_layer.def" --layers $CLOCK_LAYERS --to "M$((below - 1))" --stub-um "$STUB_MAX_UM" \
  || fail "off_layer not made"
$alter no_rule "$def" "$folder/no_rule.def" --port "${CLOCK_PORTS%% *}" || fail "no_rule not made"
$alter close "$def" "$folder/close.def" --layers $CLOCK_LAYERS || fail "close not made"
$alter narrow "$def" "$folder/narrow.def" --layers $CLOCK_LAYERS || fail "narrow not made"
$alter relaxed "$def" "$folder/relaxed.def" --layers $CLOCK_LAYERS || fail "relaxed not made"
$alter off_grid "$def" "$folder/off_grid.def" --layer M5 || fail "off_grid not made"
$alter truncate "$def" "$folder/truncated.def" || fail "truncated not made"
$alter drop "$def" "$folder/no_supply.def" --section SPECIALNETS || fail "no_supply not made"

# A signal wire on a reserved track, a blockage off the reserved place and one over two
# tracks. A level without the reserve gets one as the build makes it, which alone must
# pass.
reserve=${RESERVE_LAYER:-M7}
reserve_def=$def
if [ -z "$RESERVE_LAYER" ]; then
  reserve_def="$folder/reserve.def"
  $alter reserve "$def" "$reserve_def" --layer "$reserve" || fail "reserve not made"
fi
$alter reserve "$def" "$folder/taken.def" --layer "$reserve" --taken || fail "taken not made"
$alter reserve "$def" "$folder/uneven.def" --layer "$reserve" --uneven || fail "uneven not made"
$alter reserve "$def" "$folder/wide.def" --layer "$reserve" --wide || fail "wide not made"

# build settings that loosen the kit
sed 's/-left 1 -right 1/-left -1 -right 1/' "$FLOW_RULES" > "$folder/loose_rules.tcl"
if cmp -s "$FLOW_RULES" "$folder/loose_rules.tcl"; then
  fail "the loosened build script is unchanged"
fi
sed 's/^export MAX_ROUTING_LAYER = .*/export MAX_ROUTING_LAYER = M9/' "$LEVEL_CONFIG" > "$folder/wide_config.mk"
if cmp -s "$LEVEL_CONFIG" "$folder/wide_config.mk"; then
  fail "the widened level settings are unchanged"
fi

# ---------------------------------------------------------------- runs, four at a time

check base DEF_FILE="$def"
check crowded DEF_FILE="$folder/crowded.def"
check off_layer DEF_FILE="$folder/off_layer.def"
check no_rule DEF_FILE="$folder/no_rule.def"
wait
check close DEF_FILE="$folder/close.def"
check narrow DEF_FILE="$folder/narrow.def"
check relaxed DEF_FILE="$folder/relaxed.def"
check off_grid DEF_FILE="$folder/off_grid.def"
wait
check reserve DEF_FILE="$reserve_def" RESERVE_LAYER="$reserve"
check taken DEF_FILE="$folder/taken.def" RESERVE_LAYER="$reserve"
check uneven DEF_FILE="$folder/uneven.def" RESERVE_LAYER="$reserve"
check wide DEF_FILE="$folder/wide.def" RESERVE_LAYER="$reserve"
wait
check loose_rules DEF_FILE="$def" FLOW_RULES="$folder/loose_rules.tcl"
check wide_config DEF_FILE="$def" LEVEL_CONFIG="$folder/wide_config.mk"
check no_port DEF_FILE="$def" CLOCK_PORTS=no_such_port
check missing DEF_FILE="$folder/missing.def"
wait
check truncated DEF_FILE="$folder/truncated.def"
check no_supply DEF_FILE="$folder/no_supply.def"
wait

# ---------------------------------------------------------------- verdicts

if [ "$(cat "$folder/base.status")" != 0 ] && [ "$(cat "$folder/base.status")" != 1 ]; then
  fail "the check stopped on the unaltered database (exit $(cat "$folder/base.status"))"
fi
expect crowded padding
expect off_layer clock_layers
expect no_rule clock_rule
expect close clock_spacing
expect narrow kit_ndr
expect relaxed kit_ndr
expect off_grid kit_tracks
if [ -z "$RESERVE_LAYER" ]; then
  if grep -q "^PASS: reserved_tracks, " "$folder/reserve.log" && grep -q "^PASS: kit_tracks, " "$folder/reserve.log"; then
    echo "reserve: $(grep "^PASS: reserved_tracks, " "$folder/reserve.log")"
  else
    fail "the reserve as the build makes it did not pass"
    grep "reserved_tracks\|kit_tracks" "$folder/reserve.log"
  fi
fi
expect taken reserved_tracks reserve
expect uneven reserved_tracks reserve
expect wide kit_tracks reserve
expect loose_rules kit_padding
expect wide_config kit_layers
expect no_port clock_layers base "could not run"
expect missing database base "no database"
expect truncated database base "could not be read"
expect no_supply database base "no supply wires"

if [ "$failures" -ne 0 ]; then
  echo "targets_rules $LEVEL: $failures faults not caught"
  exit 1
fi

# the altered copies are kept only for a fault that was not caught
rm -f "$folder"/*.def
echo "targets_rules $LEVEL: the check failed on every fault as it must"
