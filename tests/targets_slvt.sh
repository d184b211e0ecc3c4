#!/bin/sh
# The SLVT check must fail on a slice whose RVT inverters and buffers are all made SLVT.
# Usage: targets_slvt.sh SLICE_DEF TOP_DEF FOLDER PYTHON
set -e
slice=$1
top=$2
folder=$3
python=$4
mkdir -p "$folder"

sed -E '/^    - .* (INV|BUF|NAND|NOR|AND|OR|XOR|XNOR|AO|OA)[A-Za-z0-9]*_ASAP7_75t_R /s/_ASAP7_75t_R /_ASAP7_75t_SL /' \
  "$slice" > "$folder/slvt.def"
if cmp -s "$slice" "$folder/slvt.def"; then
  echo "targets_slvt: the altered DEF is unchanged"
  exit 1
fi

status=0
$python scripts/targets/slvt_share.py --max-pct 32 --top "harrier_acl=$top" --block "acl_slice=$folder/slvt.def" \
  > "$folder/check.log" 2>&1 || status=$?
if [ "$status" -ne 1 ] || ! grep -q "^FAIL: acl_slice SLVT" "$folder/check.log"; then
  echo "targets_slvt: the check did not fail on the SLVT slice (exit $status)"
  tail -5 "$folder/check.log"
  exit 1
fi
grep "^FAIL" "$folder/check.log"
echo "targets_slvt: the check failed as it must"
