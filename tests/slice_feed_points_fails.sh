#!/bin/sh
# The slice's feed point check must pass on its own output, and fail on a configuration
# with one point moved, on a top DEF that lacks one of the vias onto the slices, and on
# DEFs it cannot use.
# Usage: slice_feed_points_fails.sh TOP_DEF SLICE_DEF FOLDER PYTHON
set -e
top_def=$1
def=$top_def
slice_def=$2
folder=$3
python=$4
config=signoff/acl_slice.toml
mkdir -p "$folder"
name=slice_feed_points_fails
. tests/feed_points_lib.sh

# The check runs as its make target. MAKEFLAGS is cleared so that the caller's variables
# do not override the test's own.
check() {
  MAKEFLAGS= make --no-print-directory -f feedpoints.mk slice-feed-points-check PYTHON="$python" \
    SLICE_FEED_POINTS_DEF="$1" SLICE_FEED_POINTS_PARTITION="acl_slice=$slice_def" \
    SLICE_FEED_POINTS_CONFIG="$2" FEED_POINTS_BUILD="$folder/$3" > "$folder/$3.log" 2>&1
}

# good configuration, equal to the committed one outside the generated lines
good $python scripts/feed_points.py --layer M6 --partition "acl_slice=$slice_def" --via via6_7

# the first VDD point moved east (a digit put before its x)
sed -E '/^sources\.VDD = / s/^(sources\.VDD = \[\["M6", )([0-9]+)\./\11\2./' \
  "$folder/good.toml" > "$folder/moved.toml"
if cmp -s "$folder/good.toml" "$folder/moved.toml"; then
  echo "slice_feed_points_fails: the moved configuration is unchanged"
  exit 1
fi
must_fail "$top_def" "$folder/moved.toml" moved "^FAIL: .* are stale"

# one via of the top onto u_slice1's M6 pins fewer (u_slice1, at x 404.784 to 799.524
# and y 15.12 to 352.89 um, is the copy whose feed points the configuration holds): the
# first such via statement of VDD dropped
awk '/^ *- / { net = $2 }
  !done && net == "VDD" && $1 == "NEW" && $2 == "M6" && $11 ~ /^via6_7_/ &&
    $8 > 404784 && $8 < 799524 && $9 > 15120 && $9 < 352890 { done = 1; next }
  { print }' "$top_def" > "$folder/fewer.def"
if cmp -s "$top_def" "$folder/fewer.def"; then
  echo "slice_feed_points_fails: the DEF with a via fewer is unchanged"
  exit 1
fi
must_fail "$folder/fewer.def" "$folder/good.toml" fewer "^FAIL: .* are stale"

# no top DEF, and a top DEF whose slices have no placement that can be read
must_fail "$folder/none.def" "$folder/good.toml" missing "^FAIL: no DEF"
sed 's/^\( *- u_slice1 acl_slice + FIXED\) (/\1 [/' "$top_def" > "$folder/garbled.def"
must_fail "$folder/garbled.def" "$folder/good.toml" garbled "^FAIL: .*cannot parse the placement"
echo "slice_feed_points_fails: the check failed as it must"
