#!/usr/bin/env bash
# ==========================================================================
# spare_reach_bad.sh
# Layout with the south-west spare clusters taken out
# ==========================================================================
set -uo pipefail

def=$1
work=$2
shift 2
mkdir -p "$work"

# Spare cells below 60 um in x and y leave the registers there beyond reach
python3 - "$def" "$work/thinned.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
kept, dropped = [], 0
for entry in text[start:end].split(";")[:-1]:
    match = re.search(r"- spare_\S+ \S+ .*?\( (-?\d+) (-?\d+) \)", entry, re.S)
    if match and int(match.group(1)) < 60 * dbu and int(match.group(2)) < 60 * dbu:
        dropped += 1
        continue
    kept.append(entry)
if dropped == 0:
    sys.exit("bad input not made: no spare cells in the south-west")
open(sys.argv[2], "w").write(text[:start] + ";".join(kept) + ";" + text[end:])
PYTHON
[ $? -eq 0 ] || exit 1

if python3 tests/spare_reach.py --def "$work/thinned.def" --lef "$@" > "$work/thinned.log" 2>&1; then
  echo "bad input not caught: south-west spare clusters taken out"
  exit 1
fi
if ! grep -q "registers beyond 24 um of a cluster" "$work/thinned.log"; then
  echo "bad input failed without its message: $(tail -n 3 "$work/thinned.log")"
  exit 1
fi
echo "bad input caught: south-west spare clusters taken out ($(tail -n 1 "$work/thinned.log"))"

# Without the repeaters, registers between clusters lose their spare buffer
python3 - "$def" "$work/no_repeaters.def" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nCOMPONENTS ")
end = text.index("\nEND COMPONENTS")
entries = text[start:end].split(";")[:-1]
kept = [entry for entry in entries if not re.search(r"- spare_r\d+_", entry)]
if len(kept) == len(entries):
    sys.exit("bad input not made: no spare repeaters")
open(sys.argv[2], "w").write(text[:start] + ";".join(kept) + ";" + text[end:])
PYTHON
[ $? -eq 0 ] || exit 1

if python3 tests/spare_reach.py --def "$work/no_repeaters.def" --lef "$@" > "$work/no_repeaters.log" 2>&1; then
  echo "bad input not caught: spare repeaters taken out"
  exit 1
fi
if ! grep -q "registers beyond 12 um of a spare buffer" "$work/no_repeaters.log"; then
  echo "bad input failed without its message: $(tail -n 3 "$work/no_repeaters.log")"
  exit 1
fi
echo "bad input caught: spare repeaters taken out ($(tail -n 1 "$work/no_repeaters.log"))"
