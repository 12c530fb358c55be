#!/usr/bin/env bash
# ==========================================================================
# expect.sh
# One proof run held to its expected outcome
# ==========================================================================

set -u

# case folder, sby task, PASS or FAIL, and the assertion that must fail
case_dir=$1
task=$2
expected=$3
assertion=${4:-}

workdir=$case_dir/survivor_$task
log=$case_dir/$task.log
result=$case_dir/$task.result

start=$(date +%s)
(cd "$case_dir" && sby -f survivor.sby "$task") > "$log" 2>&1
seconds=$(( $(date +%s) - start ))

status=$(awk 'NR == 1 { print $1 }' "$workdir/status" 2>/dev/null)
status=${status:-ERROR}

# A FAIL must come with a trace. TIMEOUT, UNKNOWN and ERROR never match.
verdict=ok
reason=""
if [ "$status" != "$expected" ]; then
  verdict=unexpected
  reason="status $status, expected $expected"
elif [ "$expected" = FAIL ]; then
  trace=$(grep -o "counterexample trace: [^ ]*" "$log" | head -n 1 | awk '{ print $3 }')
  if [ -z "$trace" ] || [ ! -s "$case_dir/$trace" ]; then
    verdict=unexpected
    reason="no trace written"
  elif [ -n "$assertion" ] && ! grep -q "failed assertion survivor_check.$assertion " "$log"; then
    verdict=unexpected
    reason="$assertion is not among the failed assertions"
  else
    reason=$(grep -o "failed assertion .* step [0-9]*" "$log" | head -n 1)
    cp "$case_dir/$trace" "$case_dir/$task.vcd"
  fi
fi

printf '%-24s %-8s %-8s %6d s  %s\n' "$(basename "$case_dir")/$task" "$status" "$verdict" \
  "$seconds" "$reason" | tee "$result"

[ "$verdict" = ok ]
