#!/usr/bin/env bash
# ==========================================================================
# check_layout_run_bad.sh
# Layout run check on a failing summary and marker report
# ==========================================================================
set -uo pipefail

summary=$1
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# slow-corner setup turned negative
sed 's/^slow   setup WNS *[0-9.]* ps/slow   setup WNS    -12.5 ps/' "$summary" > "$scratch/summary.rpt"
printf 'violation type: Short\n    srcs: net1 net2\n' > "$scratch/drc.rpt"
: > "$scratch/pending"

if python3 tests/check_layout_run.py --summary "$scratch/summary.rpt" --drc "$scratch/drc.rpt" \
     --pending "$scratch/pending" > "$scratch/log" 2>&1; then
  echo "bad input not caught: negative slack and a router marker"
  exit 1
fi
grep -q "FAIL setup -12.5 ps at slow" "$scratch/log" || { echo "bad input failed without its message"; exit 1; }
grep -q "FAIL 1 router markers" "$scratch/log" || { echo "bad input failed without its message"; exit 1; }
echo "bad input caught: negative slack and a router marker"
