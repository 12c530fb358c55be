#!/usr/bin/env bash
# ==========================================================================
# clock_layers_bad.sh
# Clock layer report on a trunk moved down to M3
# ==========================================================================
set -uo pipefail

def=$1
work=$2
mkdir -p "$work"

# Trunk net to break
python3 tests/clock_layers.py --def "$def" --report "$work/real.rpt" > "$work/real.log" 2>&1
if [ ! -s "$work/real.rpt" ]; then
  echo "bad input not made: no clock layer report on $def"
  tail -n 5 "$work/real.log"
  exit 1
fi
net=$(awk '
  $1 == "net" && $2 == "level" { table = 1; next }
  table && NF == 0 { exit }
  table && $2 == "trunk" && $15 >= 5 { print $1; exit }
' "$work/real.rpt")
if [ -z "$net" ]; then
  echo "bad input not made: no trunk net with 5 um of M7 in $work/real.rpt"
  exit 1
fi

# Its plain M7 wires go to M3, away from the via stacks at its pins
net="$net" awk '
  $1 == "-" { inside = ($2 == ENVIRON["net"]) }
  inside && /^ *(NEW|\+ ROUTED) M7 \( [0-9*]+ [0-9*]+ \) \( [0-9*]+ [0-9*]+ \) *$/ {
    sub(/ M7 /, " M3 ")
    moved++
  }
  inside && / ;$/ { inside = 0 }
  { print }
  END { if (!moved) exit 1 }
' "$def" > "$work/trunk_m3.def" || { echo "bad input not made: no plain M7 wire on $net"; exit 1; }

if python3 tests/clock_layers.py --def "$work/trunk_m3.def" --report "$work/trunk_m3.rpt" \
     > "$work/trunk_m3.log" 2>&1; then
  echo "bad input not caught: trunk $net on M3"
  exit 1
fi
message=$(grep -F -m1 " trunk $net: " "$work/trunk_m3.log" | grep "below M6 outside pin access")
if [ -z "$message" ]; then
  echo "bad input failed without its message: trunk $net below M6 outside pin access"
  tail -n 5 "$work/trunk_m3.log"
  exit 1
fi
rm -f "$work/trunk_m3.def"
echo "bad input caught: $message"
