#!/bin/sh
# The feed point check must pass on its own output, and fail on a configuration with one
# point moved, on a DEF whose M9 straps are shifted by 1 um, and on DEFs it cannot use.
# Usage: feed_points_fails.sh DEF FOLDER PYTHON
set -e
def=$1
folder=$2
python=$3
config=signoff/harrier_acl.toml
mkdir -p "$folder"
name=feed_points_fails
. tests/feed_points_lib.sh

# The check runs as its make target. MAKEFLAGS is cleared so that the caller's variables
# do not override the test's own.
check() {
  MAKEFLAGS= make --no-print-directory -f feedpoints.mk feed-points-check PYTHON="$python" \
    FEED_POINTS_DEF="$1" FEED_POINTS_CONFIG="$2" FEED_POINTS_BUILD="$folder/$3" > "$folder/$3.log" 2>&1
}

# good configuration, equal to the committed one outside the generated lines
good $python scripts/feed_points.py

# the first VDD point half a micron north
sed -E '/^sources\.VDD = / s/^(sources\.VDD = \[\["M9", [-0-9.]+, -?[0-9]+)\.[0-9]+\]/\1.5]/' \
  "$folder/good.toml" > "$folder/moved.toml"
if cmp -s "$folder/good.toml" "$folder/moved.toml"; then
  echo "feed_points_fails: the moved configuration is unchanged"
  exit 1
fi
must_fail "$def" "$folder/moved.toml" moved "^FAIL: .* are stale"

# every M9 strap 1 um east
awk '/^UNITS DISTANCE MICRONS/ { shift = $4 }
  ($1 == "NEW" || $2 == "ROUTED") && / M9 [0-9]+ \+ SHAPE STRIPE \( -?[0-9]+ -?[0-9]+ \) \( -?[0-9]+ / {
    i = ($1 == "NEW") ? 8 : 9
    $i += shift
    $(i + 4) += shift
  }
  { print }' "$def" > "$folder/shifted.def"
if cmp -s "$def" "$folder/shifted.def"; then
  echo "feed_points_fails: the shifted DEF is unchanged"
  exit 1
fi
must_fail "$folder/shifted.def" "$folder/good.toml" shifted "^FAIL: .* are stale"

# no DEF, no VSS straps on M9, and a line that cannot be read
must_fail "$folder/none.def" "$folder/good.toml" missing "^FAIL: no DEF"
awk '/^ *- / { net = $2 } net == "VSS" && / M9 [0-9]+ \+ SHAPE STRIPE / { sub(/ M9 /, " M8 ") } { print }' \
  "$def" > "$folder/no_vss.def"
must_fail "$folder/no_vss.def" "$folder/good.toml" no_vss "^FAIL: .*no M9 straps of VSS"
sed '/^SPECIALNETS/,/^END SPECIALNETS/ s/^\( *NEW M9 [0-9]* + SHAPE STRIPE ( \)\([0-9]*\)/\1\2x/' "$def" \
  > "$folder/garbled.def"
must_fail "$folder/garbled.def" "$folder/good.toml" garbled "^FAIL: .*cannot parse"
echo "feed_points_fails: the check failed as it must"
