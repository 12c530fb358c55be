#!/usr/bin/env bash
# ==========================================================================
# ir_bumps_bad.sh
# Bump drop check on a coarse array and a lost input
# ==========================================================================
set -uo pipefail

def=$1
power=$2
limits=$3
work=$4
threads=${5:-2}
timer=${TIMER:-openroad}
mkdir -p "$work"

run_check() {
  local sources=$1 power_file=$2 out=$3
  CHECK_DEF=$def CHECK_POWER=$power_file CHECK_SOURCES=$sources CHECK_LIMITS=$limits CHECK_OUT=$out \
  QT_QPA_PLATFORM=offscreen \
    "$timer" -no_splash -no_init -threads "$threads" -exit tests/ir_bumps.tcl > "$out.log" 2>&1
}

expect_failure() {
  local case=$1 message=$2 log=$3
  if ! grep -q "$message" "$log"; then
    echo "bad input failed without its message: $message ($case)"
    exit 1
  fi
  echo "bad input caught: $case ($(grep -m1 "$message" "$log"))"
}

# ---------------------------------------------------------------------------
# One bump a rail
# ---------------------------------------------------------------------------

# From the real array's first bump at (20, 20), a 160 um pitch leaves one bump
# of each rail on the die.
python3 tests/bump_sources.py --def "$def" --pitch 160 --pad 20 --origin 20 20 --out "$work/coarse.toml" \
  > "$work/coarse_sources.log" 2>&1 || { cat "$work/coarse_sources.log"; echo "bad input not made: coarse array"; exit 1; }
if run_check "$work/coarse.toml" "$power" "$work/coarse"; then
  echo "bad input not caught: 160 um bump pitch"
  exit 1
fi
expect_failure "160 um bump pitch" "rail(s) above" "$work/coarse.log"

# ---------------------------------------------------------------------------
# Missing power
# ---------------------------------------------------------------------------

rm -f "$work/missing.tsv"
if run_check "$work/coarse.toml" "$work/missing.tsv" "$work/missing"; then
  echo "bad input not caught: missing instance power"
  exit 1
fi
expect_failure "missing instance power" "cannot read $work/missing.tsv" "$work/missing.log"
