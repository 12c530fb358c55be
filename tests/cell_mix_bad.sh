#!/usr/bin/env bash
# ==========================================================================
# cell_mix_bad.sh
# SLVT share check on a netlist swapped to SLVT
# ==========================================================================
set -uo pipefail

netlist=$1
def=$2
work=$3
mkdir -p "$work"

# Every RVT cell of the copy becomes its SLVT twin
sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t)_R /\1_SL /' "$netlist" > "$work/slvt.v"

if python3 tests/cell_mix.py --netlist "$work/slvt.v" --def "$def" > "$work/slvt.log" 2>&1; then
  echo "bad input not caught: netlist swapped to SLVT"
  exit 1
fi
if ! grep -q "SLVT is" "$work/slvt.log"; then
  echo "bad input failed without its message: SLVT is"
  exit 1
fi
echo "bad input caught: netlist swapped to SLVT ($(grep -m1 'SLVT is' "$work/slvt.log"))"
