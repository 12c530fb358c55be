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

# expect_fail NAME FIRST_ERRORS REQUIRED_RUNS REQUIRED_MESSAGE SWEEP_OPTIONS...
expect_fail() {
  local name=$1 message=$2 required=$3 must=$4
  shift 4
  python3 tests/reset_sweep/sweep.py --seeds "$seeds" --simulator "$simulator" --compiled "$compiled" \
    --jobs "$jobs" --work "$work/$name" --report "$work/$name.rpt" "$@" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "reset sweep: FAIL bad input $name was accepted"
    exit 1
  fi
  if grep -q "reset sweep: FAIL .* runs$" "$work/$name.log"; then :; else
    echo "reset sweep: FAIL bad input $name stopped the sweep itself"
    tail -n 3 "$work/$name.log"
    exit 1
  fi
  # every failing run stops on the expected message, and the required runs fail
  if grep -E " (fail|broken): " "$work/$name.log" | grep -v -q -E "$message"; then
    echo "reset sweep: FAIL bad input $name failed on another message"
    grep -E " (fail|broken): " "$work/$name.log" | grep -v -E "$message" | head -n 3
    exit 1
  fi
  for run in $required; do
    test=${run%:*}
    seed=${run#*:}
    for kind in event compiled; do
      grep -q "^$kind $test seed $seed fail: " "$work/$name.log" || {
        echo "reset sweep: FAIL bad input $name passed $kind $test seed $seed"
        exit 1
      }
      grep -q -F "$must" "$work/$name/$kind/${test}_$seed.log" || {
        echo "reset sweep: FAIL bad input $name, $kind $test seed $seed without '$must'"
        exit 1
      }
    done
  done
  echo "bad input caught: reset sweep, $name ($(grep -c ' fail: ' "$work/$name.log") failing runs)"
}

# Bench of release 2.0, which drove resets in the sampling step
cp tb/lysekil_awc_tb.sv "$work/release20_tb.sv"
patch -s "$work/release20_tb.sv" tests/reset_sweep/release20_bench.patch || {
  echo "reset sweep: FAIL the bench of release 2.0 cannot be rebuilt from its patch"
  exit 1
}
expect_fail release20_bench "load_ready is 1 while rst_core_n is low" \
  "reset_core:9 reset_sweep:17 reset_sweep:18" "load_ready is 1 while rst_core_n is low" \
  --tests reset_core,reset_sweep --bench "$work/release20_tb.sv"

# The fixed bench with its step-off removed: the guard must report it
sed 's/^    while (in_sampling_step()) #0.001;$/    ;/' tb/lysekil_awc_tb.sv > "$work/no_step_off_tb.sv"
if cmp -s tb/lysekil_awc_tb.sv "$work/no_step_off_tb.sv"; then
  echo "reset sweep: FAIL the step-off loop was not found in the bench"
  exit 1
fi
expect_fail no_step_off "bench drove a reset in a sampling step|load_ready is 1 while rst_core_n is low" \
  "reset_core:9" "bench drove a reset in a sampling step" --bench "$work/no_step_off_tb.sv"

# Design copy whose load_ready stays high for one cycle after the reset
# is asserted
anchor='  assign load_ready = ready_q & ~rst_async;'
if [ "$(grep -c -x -F "$anchor" rtl/awc_loader.sv)" != 1 ]; then
  echo "reset sweep: FAIL the load_ready assignment was not found in the loader"
  exit 1
fi
python3 - "$work/awc_loader_late_ready.sv" "$anchor" <<'EOF'
import sys
path, anchor = sys.argv[1], sys.argv[2]
text = open("rtl/awc_loader.sv").read()
late = ("  logic rst_async_seen;\n"
        "  always_ff @(posedge clk) rst_async_seen <= rst_async;\n"
        "  assign load_ready = ready_q & ~(rst_async & rst_async_seen);")
open(path, "w").write(text.replace(anchor, late))
EOF
expect_fail late_ready "load_ready (is|still) 1" "reset_core:9 reset_sweep:17 reset_sweep:18" \
  "load_ready" --replace "rtl/awc_loader.sv=$work/awc_loader_late_ready.sv"
