#!/usr/bin/env bash
# ==========================================================================
# lef_pins_bad.sh
# LEF abstract with one pin moved, which the pin check must refuse
# ==========================================================================
set -uo pipefail

lef=$1
reference=$2
work=$3
mkdir -p "$work"

# The first pin shape of trigger moves by 0.1 um
python3 - "$lef" "$work/moved.lef" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
match = re.search(r"(  PIN trigger\n.*?RECT\s+)(\S+)", text, re.S)
if not match:
    sys.exit("bad input not made: no pin trigger with a shape")
moved = f"{float(match.group(2)) + 0.1:.3f}"
open(sys.argv[2], "w").write(text[:match.start(2)] + moved + text[match.end(2):])
PYTHON
[ $? -eq 0 ] || exit 1

if python3 tests/lef_pins.py "$work/moved.lef" "$reference" > "$work/moved.log" 2>&1; then
  echo "bad input not caught: pin trigger moved"
  exit 1
fi
if ! grep -q "1 changed (first: trigger)" "$work/moved.log"; then
  echo "bad input failed without its message: $(cat "$work/moved.log")"
  exit 1
fi
echo "bad input caught: pin trigger moved ($(cat "$work/moved.log"))"
