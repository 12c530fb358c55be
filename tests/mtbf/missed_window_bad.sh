#!/usr/bin/env bash
# ==========================================================================
# missed_window_bad.sh
# Sweep that stops short of the window must fail
# ==========================================================================

set -u

work=${1:?usage: missed_window_bad.sh WORK}
here=$(dirname "$0")
mkdir -p "$work"

# Offsets of 1 to 100 ps from the window keep the delay within about two
# time constants of nominal, so no logarithmic region can be fitted.
python3 "$here/characterize.py" --cell SDFHx1_ASAP7_75t_R --pin D --direction rise \
  --decades -12 -10 --work "$work/sweep" --result "$work/result.json" > "$work/log" 2>&1
status=$?
cat "$work/log"

if [ $status -eq 0 ]; then
  echo "missed_window_bad: the fit was accepted on a sweep that misses the window"
  exit 1
fi
if ! grep -q "poor fit: logarithmic region" "$work/log"; then
  echo "missed_window_bad: failed for another reason than the fit"
  exit 1
fi
echo "missed_window_bad: rejected as expected"
