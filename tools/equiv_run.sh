#!/bin/bash
# One equivalence job, passing only on exit 0
# Usage: equiv_run.sh FOLDER JOB [EXPECTED_EXIT]
set -uo pipefail
folder=$1
job=$2
expected=${3:-0}
name=$(basename "$job" .job)

cd "$folder" || exit 5
mkdir -p out
start=$SECONDS
${EQUIV:-eqcheck} --config "$job" > "out/$name.txt" 2>&1
status=$?
seconds=$((SECONDS - start))

verdict=$(grep -h "Verdict:" "out/$name.txt" | tail -1 | sed 's/.*Verdict: //')
echo "$name: exit $status after $seconds s"
echo "$name: ${verdict:-no verdict line}"

# A fault run expects exit 1 (a difference found). An exit 2 (no answer) or a refused
# job would say nothing about the fault, so only the expected code passes.
[ "$status" -eq "$expected" ] && [ -n "$verdict" ]
