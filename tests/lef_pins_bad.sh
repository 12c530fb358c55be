#!/usr/bin/env bash
# ==========================================================================
# lef_pins_bad.sh
# LEF abstracts with pins swapped or moved, which the pin check must refuse
# ==========================================================================
set -uo pipefail

lef=$1
reference=$2
work=$3
mkdir -p "$work"

# Two neighbours of lane 0 trade places, and trigger moves to the south edge.
python3 - "$lef" "$work" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()

def shape(name):
    match = re.search(r"(  PIN " + re.escape(name) + r"\n.*?RECT\s+)(\S+ \S+ \S+ \S+)", text, re.S)
    if not match:
        sys.exit(f"bad input not made: no pin {name} with a shape")
    return match

first, second = shape(r"dac0_data[0]"), shape(r"dac0_data[1]")
swapped = (text[:first.start(2)] + second.group(2) + text[first.end(2):second.start(2)]
           + first.group(2) + text[second.end(2):])
open(sys.argv[2] + "/swapped.lef", "w").write(swapped)

trigger = shape("trigger")
x0, y0, x1, y1 = trigger.group(2).split()
south = f"{x0} 0 {x1} {float(y1) - float(y0):.3f}"
open(sys.argv[2] + "/edge.lef", "w").write(text[:trigger.start(2)] + south + text[trigger.end(2):])
PYTHON
[ $? -eq 0 ] || exit 1

status=0
for case in "swapped:south edge out of order" "edge:changed edge (first: trigger)"; do
  label=${case%%:*}
  message=${case#*:}
  if python3 tests/lef_pins.py "$work/$label.lef" "$reference" > "$work/$label.log" 2>&1; then
    echo "bad input not caught: $label"
    status=1
  elif ! grep -q "$message" "$work/$label.log"; then
    echo "bad input $label failed without its message: $(cat "$work/$label.log")"
    status=1
  else
    echo "bad input caught: $label ($(cat "$work/$label.log"))"
  fi
done
exit $status
