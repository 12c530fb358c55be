#!/usr/bin/env bash
# ==========================================================================
# scan_shift_bad.sh
# Scan shift simulation on a broken chain
# ==========================================================================
set -uo pipefail

netlist=$1
chains=$2
order=$3
work=$4
threads=$5
mkdir -p "$work"

# Each case breaks one input and must make the check fail with its message.
expect_failure() {
  local label=$1
  local message=$2
  shift 2
  if python3 tests/scan_shift.py "$@" --work "$work/$label" --threads "$threads" \
       > "$work/$label.log" 2>&1; then
    echo "bad input not caught: $label"
    return 1
  fi
  if ! grep -q "$message" "$work/$label.log"; then
    echo "bad input $label failed without its message: $message"
    return 1
  fi
  echo "bad input caught: $label ($(grep -m1 "$message" "$work/$label.log"))"
}

# Chain 3 skips the flop at position 701: its scan input takes the net that
# feeds position 700, so the chain is one flop short and flips polarity.
python3 - "$netlist" "$order" "$work/bypass.v" <<'EOF' || exit 1
import re
import sys

netlist_path, order_path, output_path = sys.argv[1:4]
names = {}
with open(order_path) as handle:
    for line in handle:
        words = line.split()
        if len(words) == 5 and words[0] == "3" and words[1] in ("700", "701"):
            names[int(words[1])] = words[2]
with open(netlist_path) as handle:
    text = handle.read()

def scan_input(name):
    start = text.find("\\" + name + " ")
    if start < 0:
        start = text.find(" " + name + " (")
    if start < 0:
        sys.exit(f"no instance {name}")
    end = text.find(";", start)
    match = re.search(r"\.SI\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"no SI pin on {name}")
    return start + match.start(1), start + match.end(1)

feed_start, feed_end = scan_input(names[700])
begin, finish = scan_input(names[701])
text = text[:begin] + text[feed_start:feed_end] + text[finish:]
with open(output_path, "w") as handle:
    handle.write(text)
EOF

# Chain 5 dropped from the chain description
grep -v '^5 ' "$chains" > "$work/chains_missing.txt"

# The bypassed chain shifts in one clock fewer than its length.
length=$(awk '$1 == "3" { print $4 }' "$chains")
if [ -z "$length" ]; then
  echo "no chain 3 in $chains"
  exit 1
fi

status=0
expect_failure bypass "chain 3 shifts in $((length - 1)) clocks, inverted 1" \
  --netlist "$work/bypass.v" --chains "$chains" --order "$order" || status=1
expect_failure missing "expected 0 to 7" \
  --netlist "$netlist" --chains "$work/chains_missing.txt" --order "$order" || status=1
exit $status
