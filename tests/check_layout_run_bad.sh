#!/usr/bin/env bash
# ==========================================================================
# check_layout_run_bad.sh
# Layout run check on failing summaries, grade reports and marker reports
# ==========================================================================
set -uo pipefail

summary=$1
grades=$2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# slow-corner setup turned negative, and setup at 666 ps turned negative
sed 's/^slow   setup WNS *[0-9.]* ps/slow   setup WNS    -12.5 ps/' "$summary" > "$scratch/summary.rpt"
sed 's/^period 666 ps slow   setup WNS *[0-9.]* ps/period 666 ps slow   setup WNS     -7.5 ps/' \
  "$grades" > "$scratch/grades.rpt"
printf 'violation type: Short\n    srcs: net1 net2\n' > "$scratch/drc.rpt"
: > "$scratch/pending"
: > "$scratch/clean_drc.rpt"

if python3 tests/check_layout_run.py --summary "$scratch/summary.rpt" --drc "$scratch/drc.rpt" \
     --grades "$scratch/grades.rpt" --pending "$scratch/pending" > "$scratch/log" 2>&1; then
  echo "bad input not caught: negative slack and a router marker"
  exit 1
fi
grep -q "FAIL setup -12.5 ps at slow" "$scratch/log" || { echo "bad input failed without its message"; exit 1; }
grep -q "FAIL setup -7.5 ps at slow at 666 ps (flow_setup_slack_1g5)" "$scratch/log" \
  || { echo "bad input failed without its message for 666 ps"; exit 1; }
grep -q "FAIL 1 router markers" "$scratch/log" || { echo "bad input failed without its message"; exit 1; }

# a grade report that lost the 714 ps lines
grep -v "^period 714" "$grades" > "$scratch/grades_short.rpt"
if python3 tests/check_layout_run.py --summary "$summary" --drc "$scratch/clean_drc.rpt" \
     --grades "$scratch/grades_short.rpt" --pending "$scratch/pending" > "$scratch/log2" 2>&1; then
  echo "bad input not caught: a grade report without 714 ps"
  exit 1
fi
grep -q "FAIL the grades report gives" "$scratch/log2" || { echo "short grade report failed without its message"; exit 1; }
echo "bad input caught: negative slack at either period, a router marker and a short grade report"
