#!/usr/bin/env bash
# ==========================================================================
# enable_groups_bad.sh
# Enable group counts from a failing bench and a cut log
# ==========================================================================
set -uo pipefail

# The build folder of a good run is reused, so the probed bench is not
# compiled again.
work=$1
bad=$2
rtl=${3:-rtl}
rm -rf "$bad"
mkdir -p "$bad"
status=0

# Unknown test name, so the bench prints BENCH FAIL
if python3 flow/enable_groups.py --rtl "$rtl" --work "$work" --out "$bad/bench_fail.rst" \
     --plusargs "+test=no_such_test +seed=1" > "$bad/bench_fail.log" 2>&1; then
  echo "bad input not caught: the bench failed and the table was written"
  status=1
elif ! grep -q "enable groups: FAIL the bench did not print BENCH PASS" "$bad/bench_fail.log"; then
  echo "bad input failed without its message: the bench did not print BENCH PASS"
  tail -n 5 "$bad/bench_fail.log"
  status=1
else
  echo "bad input caught: failing bench ($(grep -m1 -o 'enable groups: FAIL.*' "$bad/bench_fail.log"))"
fi

# Log of the good run cut before its last ten counters
good=$(ls "$work"/simulation_test_workload_*.log 2>/dev/null | head -n 1)
if [ -z "$good" ] || [ "$(grep -c '^ENABLE ' "$good")" -lt 10 ]; then
  echo "bad input not made: no workload log with counters in $work"
  exit 1
fi
lines=$(grep -n '^ENABLE ' "$good" | tail -n 10 | head -n 1 | cut -d: -f1)
head -n $((lines - 1)) "$good" > "$bad/cut.log"
grep "BENCH PASS\|^CYCLES" "$good" >> "$bad/cut.log"
if python3 flow/enable_groups.py --rtl "$rtl" --work "$bad/work" --out "$bad/cut.rst" --log "$bad/cut.log" \
     > "$bad/cut_log.log" 2>&1; then
  echo "bad input not caught: ten counters cut from the log and the table was written"
  status=1
elif ! grep -q "enable groups: FAIL [0-9]* group counters missing" "$bad/cut_log.log"; then
  echo "bad input failed without its message: group counters missing"
  tail -n 5 "$bad/cut_log.log"
  status=1
else
  echo "bad input caught: cut log ($(grep -m1 -o 'enable groups: FAIL.*' "$bad/cut_log.log"))"
fi
exit $status
