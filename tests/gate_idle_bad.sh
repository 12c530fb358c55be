#!/usr/bin/env bash
# ==========================================================================
# gate_idle_bad.sh
# Idle clock gate check with one channel's enable held at 1
# ==========================================================================
set -uo pipefail

work=$1
simulator=$2
rm -rf "$work/copy"
mkdir -p "$work/copy"
cp -r design.json rtl tb "$work/copy/"

# The clock gate of channel 1 stays open while the channel is idle
sed -i "s/assign gate_enable = rst |/assign gate_enable = (CHANNEL == 1) | rst |/" "$work/copy/rtl/awc_channel.sv"
if [ "$(diff rtl/awc_channel.sv "$work/copy/rtl/awc_channel.sv" | grep -c '^>')" != 1 ]; then
  echo "bad input not made: the clock gate enable was not found"
  exit 1
fi

if python3 tests/gate_idle.py --root "$work/copy" --simulator "$simulator" --work "$work/run" \
     > "$work/gate_idle_bad.log" 2>&1; then
  echo "bad input not caught: channel 1 clock gate enable held at 1"
  exit 1
fi
if ! grep -q "gate: channel 1 gated clock toggled" "$work/gate_idle_bad.log"; then
  echo "bad input failed without its message: channel 1 gated clock toggled"
  exit 1
fi
echo "bad input caught: channel 1 clock gate enable held at 1 ($(grep -m1 -o 'gate: channel 1 gated clock toggled.*' "$work/gate_idle_bad.log"))"
