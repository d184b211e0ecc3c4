#!/bin/bash
# Runs the integration steps in two lanes (sign-off checks, and the flow with its
# own checks), keeps going after a failure, and ends with a count.
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    echo "pass" > "build/ci/$name.result"
    echo "pass  $name ($((SECONDS - start)) s)"
  else
    echo "fail" > "build/ci/$name.result"
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -15 "$log" | sed 's/^/      /'
  fi
}

# waits for a step of the other lane
after() {
  while [ ! -f "build/ci/$1.result" ]; do
    sleep 5
  done
}

signoff_lane() {
  step lock signoff lock
  step bench-slice make bench-slice
  step bench-top make bench-top
  step mutants-slice make mutants-slice
  step mutants-top make mutants-top
  step coverage-slice make coverage-slice
  step coverage-top make coverage-top
  step bench-resets make -k bench-resets
  step bench-ordering make bench-ordering
  after place-slice
  step early-slice make early-slice
  after place-top
  step early-top make early-top
  step feed-points make feed-points-check
  step feed-points-fails make test-feed-points
  after gds-slice
  step utilization-fails make test-targets-utilization
}

flow_lane() {
  step model make model-test
  step cases make cases-check
  step fourstate make fourstate
  step fourstate-fails make fourstate-fault
  step synth-slice make synth-slice
  step place-slice make place-slice
  step check-slice make check-slice
  step check-slice-fails make test-check-slice
  step route-slice make route-slice
  step gds-slice make gds-slice views-slice
  step equiv-slice make equiv-slice
  step equiv-slice-fails make equiv-slice-fault
  step scan-shift-slice make scan-shift-slice
  step synth-top make synth-top
  step place-top make place-top
  step check-top make check-top
  step route-top make route-top
  step gds-top make gds-top
  step equiv-top make equiv-top
  step equiv-top-fails make equiv-top-fault
  step scan-shift-top make scan-shift-top
  step gate make flow-gate
  step gate-fails make test-flow-gate
  step slice-feed-points make slice-feed-points-check
  step slice-feed-points-fails make test-slice-feed-points
}

signoff_lane &
flow_lane &
wait

echo
passed=$(grep -l pass build/ci/*.result | wc -l)
failed=$(grep -l fail build/ci/*.result | wc -l)
for result in $(grep -l fail build/ci/*.result); do
  echo "failed: $(basename "$result" .result)"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
