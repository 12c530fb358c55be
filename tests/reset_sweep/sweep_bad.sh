#!/usr/bin/env bash
# ==========================================================================
# sweep_bad.sh
# Reset sweep on inputs that it must fail
# ==========================================================================
# usage: sweep_bad.sh WORK SEEDS SIMULATOR COMPILED JOBS

set -u
work=$1
seeds=$2
simulator=$3
compiled=$4
jobs=$5

rm -rf "$work"
mkdir -p "$work"

stop() {
  echo "reset sweep: FAIL $1"
  exit 1
}

# sweep_bad NAME SWEEP_OPTIONS...
sweep_bad() {
  local name=$1
  shift
  python3 tests/reset_sweep/sweep.py --seeds "$seeds" --simulator "$simulator" --compiled "$compiled" \
    --jobs "$jobs" --work "$work/$name" --report "$work/$name.rpt" "$@" > "$work/$name.log" 2>&1
  local status=$?
  [ $status -ne 0 ] || stop "bad input $name was accepted"
  if ! grep -q "^reset sweep: FAIL .* runs$" "$work/$name.log"; then
    tail -n 3 "$work/$name.log"
    stop "bad input $name stopped the sweep itself"
  fi
  grep -E "^(event|compiled) .* (fail|broken): " "$work/$name.log" > "$work/$name.failures"
}

# require_runs NAME REQUIRED_MESSAGE TEST:SEED...
require_runs() {
  local name=$1 must=$2
  shift 2
  local run test seed kind
  for run in "$@"; do
    test=${run%:*}
    seed=${run#*:}
    for kind in event compiled; do
      grep -q "^$kind $test seed $seed fail: " "$work/$name.failures" \
        || stop "bad input $name passed $kind $test seed $seed"
      grep -q -F "$must" "$work/$name/$kind/${test}_$seed.log" \
        || stop "bad input $name, $kind $test seed $seed without '$must'"
    done
  done
}

# only_messages NAME MESSAGES
only_messages() {
  if grep -v -q -E "$2" "$work/$1.failures"; then
    grep -v -E "$2" "$work/$1.failures" | head -n 3
    stop "bad input $1 failed on another message"
  fi
}

caught() {
  echo "bad input caught: reset sweep, $1 ($(grep -c ' fail: ' "$work/$1.failures") failing runs)"
}

# --------------------------------------------------------------------------
# Bench copies without the step-off
# --------------------------------------------------------------------------

# The step-off loops lose their sampling-step test, and the unguarded copy
# also loses the guard. Each line must be found exactly once.
python3 - "$work" <<'EOF' || stop "the step-off or the guard was not found in the bench"
import sys

work = sys.argv[1]
STEP_OFF = ("    while (in_sampling_step()) #0.001;\n", "    ;\n")
EDGES = ("    while (in_sampling_step() || in_falling_step()) #0.001;\n",
         "    while (in_falling_step()) #0.001;\n")
GUARD = ('    if (in_sampling_step()) fail("bench drove a reset in a sampling step");\n', "    ;\n")

source = open("tb/lysekil_awc_tb.sv").read()
for name, edits in (("no_step_off", [STEP_OFF, EDGES]), ("unguarded", [STEP_OFF, EDGES, GUARD])):
    text = source
    for anchor, replacement in edits:
        if text.count(anchor) != 1:
            print(f"found {text.count(anchor)} times: {anchor.strip()}")
            sys.exit(1)
        text = text.replace(anchor, replacement)
    open(f"{work}/{name}_tb.sv", "w").write(text)
EOF

# --------------------------------------------------------------------------
# Bench without its step-off: the guard must report it
# --------------------------------------------------------------------------

sweep_bad no_step_off --bench "$work/no_step_off_tb.sv"
only_messages no_step_off "bench drove a reset in a sampling step$"
require_runs no_step_off "bench drove a reset in a sampling step" \
  reset_test_mode:9 reset_sweep:17 reset_ready:16
caught no_step_off

# --------------------------------------------------------------------------
# Bench without its step-off and guard
# --------------------------------------------------------------------------

# Every run that fails here must trip the guard on no_step_off, so that each
# failure comes from a reset in a sampling step
sweep_bad unguarded --bench "$work/unguarded_tb.sv"
only_messages unguarded ": (lane [0-3] after edge|load_ready is 1 at core sample 3 after rst_core_n rose|load beat)"
sed -E 's/ fail: .*//' "$work/unguarded.failures" | LC_ALL=C sort > "$work/unguarded.runs"
sed -E 's/ fail: .*//' "$work/no_step_off.failures" | LC_ALL=C sort > "$work/no_step_off.runs"
outside=$(LC_ALL=C comm -23 "$work/unguarded.runs" "$work/no_step_off.runs" | head -n 1)
[ -z "$outside" ] || stop "bad input unguarded fails $outside, where no reset falls in a sampling step"
require_runs unguarded "got 00000000" reset_test_mode:9
caught unguarded

# --------------------------------------------------------------------------
# Loader whose load_ready stays 1 one edge into a core reset
# --------------------------------------------------------------------------

# Without the reset gate load_ready follows the ready register, which
# clears one edge after the synchronized reset
anchor='  assign load_ready = ready_q & ~rst;'
[ "$(grep -c -x -F "$anchor" rtl/awc_loader.sv)" = 1 ] \
  || stop "the load_ready assignment was not found in the loader"
sed 's/^  assign load_ready = ready_q & ~rst;$/  assign load_ready = ready_q;/' rtl/awc_loader.sv \
  > "$work/awc_loader_late_ready.sv"
sweep_bad late_ready --replace "rtl/awc_loader.sv=$work/awc_loader_late_ready.sv"
only_messages late_ready ": load_ready (is 1 while the core reset holds|still 1 just after rst_core_n fell in test mode)"
require_runs late_ready "load_ready is 1 while the core reset holds" \
  reset_core:9 reset_sweep:17 reset_load:9 reset_ready:9
caught late_ready
