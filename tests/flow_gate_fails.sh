#!/bin/bash
# The flow gate must fail on a report with negative slack that nothing lists.
set -u
dir=$(mktemp -d)
printf 'worst slack max -12.5\nworst slack min 3.0\n' > "$dir/timing.txt"
: > "$dir/pending"
if python3 scripts/flow_gate.py --pending "$dir/pending" --level bad "$dir/timing.txt" - ; then
  echo "the flow gate passed a negative slack"
  exit 1
fi
echo "flow_slack_other  listed for another level" > "$dir/pending"
if python3 scripts/flow_gate.py --pending "$dir/pending" --level bad "$dir/timing.txt" - ; then
  echo "the flow gate took another level's flow row"
  exit 1
fi
echo "flow_slack_bad  the flow's own report, listed" > "$dir/pending"
python3 scripts/flow_gate.py --pending "$dir/pending" --level bad "$dir/timing.txt" - || exit 1
echo "bad_design:slack  listed" > "$dir/pending"
python3 scripts/flow_gate.py --pending "$dir/pending" --level bad_design "$dir/timing.txt" - || exit 1
echo "the flow gate fails on an unlisted negative slack and passes a listed one, by a sign-off row or a flow row of its level"
