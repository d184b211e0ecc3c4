#!/bin/bash
# Runs each integration step, keeps going after a failure, and ends with a count.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}


step lock signoff lock
step model make model-test
step cases make cases-check
step bench-slice make bench-slice
step bench-top make bench-top
step fourstate make fourstate
step fourstate-fails make fourstate-fault
step mutants-slice make mutants-slice
step mutants-top make mutants-top
step synth-slice make synth-slice
step place-slice make place-slice
step check-slice make check-slice
step check-slice-fails make test-check-slice
step early-slice make early-slice
step equiv-slice make equiv-slice
step equiv-slice-fails make equiv-slice-fault
step synth-top make synth-top
step place-top make place-top
step check-top make check-top
step early-top make early-top
step equiv-top make equiv-top
step equiv-top-fails make equiv-top-fault
step gate make flow-gate
step gate-fails make test-flow-gate

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
