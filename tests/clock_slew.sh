#!/usr/bin/env bash
# ==========================================================================
# clock_slew.sh
# Clock tree slew at every corner and mode
# ==========================================================================
set -uo pipefail

def=$1
spef=$2
out=$3
threads=$4
timer=${TIMER:-openroad}
modes="func shift"
corners="slow fast typical"

if ! command -v "$timer" > /dev/null; then
  echo "clock slew: FAIL timer $timer not found"
  exit 1
fi
for input in "$def" "$spef"; do
  if [ ! -r "$input" ]; then
    echo "clock slew: FAIL cannot read $input"
    exit 1
  fi
done
mkdir -p "$out"

# One session for each mode and corner, as sign-off times them
session() {
  local mode=$1
  local corner=$2
  local name=$out/${mode}_$corner
  rm -f "$name.rpt" "$name.status"
  CHECK_DEF=$def CHECK_SPEF=$spef CHECK_SDC=constraints/lysekil_awc_$mode.sdc \
  CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_REPORT=$name.rpt \
    "$timer" -no_init -threads 1 -exit tests/clock_slew.tcl > "$name.log" 2>&1
  echo $? > "$name.status"
}
export -f session
export def spef out timer
for mode in $modes; do
  for corner in $corners; do
    echo "$mode $corner"
  done
done | xargs -P "$threads" -n 2 bash -c 'session "$@"' _

status=0
for mode in $modes; do
  for corner in $corners; do
    name=$out/${mode}_$corner
    if [ ! -s "$name.rpt" ] || [ ! -f "$name.status" ]; then
      echo "clock slew: FAIL $mode $corner gave no report, see $name.log"
      grep -m3 -E "Error|error" "$name.log"
      status=1
      continue
    fi
    head -n 1 "$name.rpt"
    if [ "$(cat "$name.status")" != 0 ]; then
      sed -n '3,8p' "$name.rpt"
      status=1
    fi
  done
done
if [ $status -ne 0 ]; then
  echo "clock slew: FAIL, reports in $out"
  exit 1
fi
echo "clock slew: PASS at 3 corners in 2 modes, reports in $out"
