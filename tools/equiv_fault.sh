#!/bin/bash
# Copy of a netlist with its first AND2x2 turned into an OR2x2 of the same Vt
# Usage: equiv_fault.sh IN.v OUT.v
set -euo pipefail
input=$1
output=$2

line=$(grep -n -m1 -E '^\s*AND2x2_ASAP7_75t_(R|L|SL)\s' "$input" | cut -d: -f1)
if [ -z "$line" ]; then
  echo "no AND2x2 cell in $input" >&2
  exit 1
fi
sed "${line}s/AND2x2_ASAP7_75t_/OR2x2_ASAP7_75t_/" "$input" > "$output"
echo "fault: line $line of $(basename "$input"): $(sed -n "${line}p" "$output" | sed 's/(.*//;s/^\s*//')"
