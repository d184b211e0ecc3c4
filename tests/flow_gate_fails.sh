#!/bin/bash
# The flow gate must fail on negative slack or router violations that nothing lists, and
# on figures worse than a listed row's; it passes figures within the row.
set -u
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
gate() {
  python3 scripts/flow_gate.py --pending "$dir/pending" "$@"
}
expect_fail() {
  local what=$1
  shift
  if gate "$@"; then
    echo "the flow gate passed $what"
    exit 1
  fi
}

printf 'worst slack max -12.5\nworst slack min 3.0\n' > "$dir/timing.txt"
: > "$dir/pending"
expect_fail "a negative slack that nothing lists" --level bad "$dir/timing.txt" -
echo "flow_slack_other  floor slow setup -20.0 ps, listed for another level" > "$dir/pending"
expect_fail "a negative slack listed for another level" --level bad "$dir/timing.txt" -
echo "flow_slack_bad  the flow's own report, listed without a figure" > "$dir/pending"
expect_fail "a row without a floor figure" --level bad "$dir/timing.txt" -
echo "flow_slack_bad  the flow's own report, floor slow setup -10.0 ps" > "$dir/pending"
expect_fail "a setup slack worse than its row's floor" --level bad "$dir/timing.txt" -
echo "flow_slack_bad  the flow's own report, floor slow setup -12.5 ps" > "$dir/pending"
gate --level bad "$dir/timing.txt" - || exit 1
echo "bad_design:slack  listed, floor slow setup -13.0 ps" > "$dir/pending"
gate --level bad_design "$dir/timing.txt" - || exit 1

# a stage report with two corners: the row lists the slow corner only
cat > "$dir/report.log" <<'REPORT'
stage final corner slow setup_wns_ps -350.0 setup_tns_ps -9000.0 hold_wns_ps -120.0 hold_tns_ps -800.0
stage final corner fast setup_wns_ps 80.0 setup_tns_ps 0.0 hold_wns_ps -80.0 hold_tns_ps -300.0
REPORT
echo "flow_slack_top  floor slow setup -2.5 ps, floor slow hold -10.0 ps" > "$dir/pending"
expect_fail "a report far worse than its row's figures" --level top "$dir/report.log" -
echo "flow_slack_top  floor slow setup -350.0 ps, floor slow hold -120.0 ps" > "$dir/pending"
expect_fail "a fast-corner hold miss that the row does not list" --level top "$dir/report.log" -
echo "flow_slack_top  floor slow setup -350.0 ps, floor slow hold -120.0 ps, floor fast hold -80.0 ps" > "$dir/pending"
gate --level top "$dir/report.log" - || exit 1

# router violations: unlisted, above the row's ceiling, and within it
printf 'worst slack max 1.0\nworst slack min 1.0\n' > "$dir/timing.txt"
printf '[INFO DRT-0199]   Number of violations = 12.\n' > "$dir/route.log"
: > "$dir/pending"
expect_fail "router violations that nothing lists" --level bad "$dir/timing.txt" "$dir/route.log"
echo "bad:routing  listed without a figure" > "$dir/pending"
expect_fail "a routing row without a ceiling" --level bad "$dir/timing.txt" "$dir/route.log"
echo "bad:routing  ceiling 5 router violations" > "$dir/pending"
expect_fail "more router violations than the row's ceiling" --level bad "$dir/timing.txt" "$dir/route.log"
echo "bad:routing  ceiling 12 router violations" > "$dir/pending"
gate --level bad "$dir/timing.txt" "$dir/route.log" || exit 1
echo "the flow gate fails on unlisted figures and on figures worse than their row's, and passes figures within a row of their level"
