#!/bin/bash
# The shift check must fail on a copy of a level's netlist with the scan inputs of two
# flops swapped, and on one with a flop's scan input tied low.
# Usage: scan_shift_fails.sh NETLIST FOLDER "RUN" "TRACE" "GROUPS" [TRACE ARGUMENTS]
# RUN is the shift run without its log and netlist, TRACE the chain tracer.
set -uo pipefail
netlist=$1
folder=$2
run=$3
trace=$4
groups=$5
shift 5
mkdir -p "$folder"

# scan input lines of the first scan flop and of the one halfway down the netlist
flops=$(grep -c -E '^\s*SDFH' "$netlist")
if [ "$flops" -lt 2 ]; then
  echo "scan_shift_fails: no scan flops in $netlist"
  exit 1
fi
read -r first second < <(awk -v middle=$((flops / 2 + 1)) '
  /^[ \t]*SDFH/ { count++ }
  /\.SI\(/ && (count == 1 || count == middle) && !(count in done) { line[count] = NR; done[count] = 1 }
  END { print line[1], line[middle] }' "$netlist")
if [ -z "$first" ] || [ -z "$second" ]; then
  echo "scan_shift_fails: no scan input lines found in $netlist"
  exit 1
fi
net_of() {
  sed -n "$1p" "$netlist" | sed -E 's/.*\.SI\(([^)]*)\).*/\1/'
}
first_net=$(net_of "$first")
second_net=$(net_of "$second")

swap="$folder/swapped.v"
awk -v first="$first" -v second="$second" -v first_net="$first_net" -v second_net="$second_net" '
  NR == first { sub(/\.SI\([^)]*\)/, ".SI(" second_net ")") }
  NR == second { sub(/\.SI\([^)]*\)/, ".SI(" first_net ")") }
  { print }' "$netlist" > "$swap"
tie="$folder/tied.v"
sed "${second}s/\.SI([^)]*)/.SI(1'b0)/" "$netlist" > "$tie"
echo "scan_shift_fails: swapped $first_net and $second_net (lines $first and $second), tied line $second"

status=0
for fault in swapped tied; do
  copy="$folder/$fault.v"
  if cmp -s "$netlist" "$copy"; then
    echo "scan_shift_fails: the $fault copy is unchanged"
    status=1
    continue
  fi

  # the fault must change at least one chain, or the test proves nothing
  $trace "$copy" "$folder/${fault}_chains.txt" "$groups" "$@" > "$folder/${fault}_trace.log" 2>&1
  if ! grep -q -E ", [1-9][0-9]* traced unlike expected" "$folder/${fault}_trace.log"; then
    echo "scan_shift_fails: the $fault copy leaves every chain as it was"
    cat "$folder/${fault}_trace.log"
    status=1
    continue
  fi
  awk '$1 !~ /^#/ && ($4 != $2 || $5 != "ok")' "$folder/${fault}_chains.txt" | cut -c1-100

  if eval "$run" '"$folder/$fault.log" "$copy"' > "$folder/${fault}_run.txt" 2>&1; then
    echo "scan_shift_fails: the shift check passed the $fault netlist"
    status=1
  elif ! grep -q -E "^chain [0-9]+ length .* FAIL$" "$folder/$fault.log" \
    || ! grep -q "^SHIFT FAIL" "$folder/$fault.log"; then
    echo "scan_shift_fails: the $fault run failed without a failing chain"
    tail -5 "$folder/$fault.log"
    status=1
  else
    grep -E "^chain [0-9]+ length .* FAIL$" "$folder/$fault.log"
    echo "scan_shift_fails: the shift check failed on the $fault netlist, as it must"
  fi
done
exit $status
