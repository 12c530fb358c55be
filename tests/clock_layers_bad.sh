#!/usr/bin/env bash
# ==========================================================================
# clock_layers_bad.sh
# Clock layer report on a trunk moved down to M3
# ==========================================================================
set -uo pipefail

def=$1
work=$2
mkdir -p "$work"

# Every M7 wire of the first trunk below the root buffer of clk_core goes to M3
awk '
  /^ *- clknet_0_clk_core / { inside = 1 }
  inside && /^ *NEW M7 / { sub(/NEW M7 /, "NEW M3 "); moved++ }
  inside && / ;$/ { inside = 0 }
  { print }
  END { if (!moved) exit 1 }
' "$def" > "$work/trunk_m3.def" || { echo "bad input not made: no M7 wire on clknet_0_clk_core"; exit 1; }

if python3 tests/clock_layers.py --def "$work/trunk_m3.def" --report "$work/trunk_m3.rpt" \
     > "$work/trunk_m3.log" 2>&1; then
  echo "bad input not caught: trunk on M3"
  exit 1
fi
if ! grep -q "trunk clknet_0_clk_core: .* below M6" "$work/trunk_m3.log"; then
  echo "bad input failed without its message: trunk clknet_0_clk_core below M6"
  exit 1
fi
echo "bad input caught: trunk on M3 ($(grep -m1 'trunk clknet_0_clk_core' "$work/trunk_m3.log"))"
