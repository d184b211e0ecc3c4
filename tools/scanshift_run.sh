#!/bin/bash
# Shift bench of one level in the simulator
# Usage: scanshift_run.sh BENCH CHAINS TABLE LOG NETLIST... (SCAN_SHIFT_SOURCES: cells,
# SRAM models and bench files)
set -uo pipefail
bench=$1
chains=$2
table=$3
log=$4
shift 4

if [ -z "${SCAN_SHIFT_SOURCES:-}" ] || [ ! -s "$table" ]; then
  echo "scanshift_run: no sources or no chain table $table"
  exit 1
fi
for file in $SCAN_SHIFT_SOURCES "$@"; do
  if [ ! -f "$file" ]; then
    echo "scanshift_run: missing $file"
    exit 1
  fi
done

# The netlists run on the kit's cell models without their specify blocks, so in
# zero delay. Timing of the shift paths is sign-off's part.
start=$(date +%s)
status=0
${SIM:-poppy} sim --top "$bench" --timescale 1ns/1ps -nospecify \
  --threads "${SCAN_SHIFT_THREADS:-4}" --build-threads "${SCAN_SHIFT_THREADS:-4}" \
  $SCAN_SHIFT_SOURCES "$@" "+chains=$table" > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

passed=$(grep -c "^chain [0-9]* length .* PASS$" "$log")
failed=$(grep -c "^chain [0-9]* length .* FAIL$" "$log")
grep -E "^chain [0-9]+ length .* FAIL$" "$log" | head -20
tail -1 "$log"
echo "scanshift_run: $bench, $passed passed, $failed failed of $chains chains, exit $status, ${seconds} s"
if [ "$status" -ne 0 ] || [ "$passed" -ne "$chains" ] || [ "$failed" -ne 0 ] \
  || ! tail -1 "$log" | grep -q "^SHIFT PASS $chains chains"; then
  exit 1
fi
