#!/usr/bin/env bash
# ==========================================================================
# missed_window_bad.sh
# Characterizations that the MTBF step must refuse
# ==========================================================================

set -u

work=${1:?usage: missed_window_bad.sh WORK}
here=$(dirname "$0")
mkdir -p "$work"
failures=0

expect_rejected() {
  local name=$1 pattern=$2
  shift 2
  python3 "$here/characterize.py" "$@" --work "$work/$name" --result "$work/$name.json" \
    > "$work/$name.log" 2>&1
  local status=$?
  cat "$work/$name.log"
  if [ $status -eq 0 ]; then
    echo "missed_window_bad: $name: the fit was accepted"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$work/$name.log"; then
    echo "missed_window_bad: $name: failed for another reason than the fit"
    failures=$((failures + 1))
  fi
}

# Offsets of 1 to 100 ps from the window keep the delay within about two
# time constants of nominal, so no logarithmic region can be fitted.
expect_rejected far_sweep "poor fit: logarithmic region" \
  --cell SDFHx1_ASAP7_75t_R --pin D --direction rise --decades -12 -10

# The missed side fits here, but the captured side stops 1.5 decades short
# of its flat floor. It must neither fit nor count as settled.
expect_rejected short_floor "poor fit: logarithmic region.*(captured side)" \
  --cell DFFASRHQNx1_ASAP7_75t_SL --pin RESETN --direction rise --decades -15.5 -13.5

# Swept down to its floor, the captured side above settles in a fixed time.
# A t_r inside that bound must then be refused by the MTBF step.
python3 "$here/characterize.py" --cell DFFASRHQNx1_ASAP7_75t_SL --pin RESETN --direction rise \
  --decades -18 -16 --work "$work/floor" --result "$work/floor.json" > "$work/floor.log" 2>&1
cat "$work/floor.log"
python3 - "$here" "$work/floor.json" <<'END'
import json
import sys
sys.path.insert(0, sys.argv[1])
import mtbf
cell = json.load(open(sys.argv[2]))
if cell['status'] != 'pass' or cell.get('settled_within') is None:
    sys.exit(f'missed_window_bad: floor: expected a settled captured side, got {cell.get("error", cell["status"])}')
sync = {'name': 'short', 'cell': cell['cell'], 'pin': cell['pin'], 'directions': [cell['direction']],
        'slack': 0.9 * cell['settled_within']}
if not mtbf.short_resolution([sync], {(cell['cell'], cell['pin'], cell['direction']): cell}):
    sys.exit('missed_window_bad: a t_r inside the settling bound was accepted')
END
if [ $? -ne 0 ]; then
  failures=$((failures + 1))
fi

if [ $failures -ne 0 ]; then
  exit 1
fi
echo "missed_window_bad: rejected as expected"
