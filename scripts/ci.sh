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
  after place-slice
  step early-slice make early-slice
  after place-top
  step early-top signoff run signoff/harrier_acl.toml --early build/harrier_acl/place.def -D slice_views=build/acl_slice/abstract_placed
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
  step equiv-slice make equiv-slice
  step equiv-slice-fails make equiv-slice-fault
  step abstract-slice make abstract-slice
  step synth-top make synth-top TOP_SLICE_DIR=$PWD/build/acl_slice/abstract_placed
  step place-top make place-top TOP_SLICE_DIR=$PWD/build/acl_slice/abstract_placed
  step check-top make check-top TOP_SLICE_DIR=$PWD/build/acl_slice/abstract_placed
  step equiv-top make equiv-top
  step equiv-top-fails make equiv-top-fault
  step gate make flow-gate
  step gate-fails make test-flow-gate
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
