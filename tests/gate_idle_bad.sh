#!/usr/bin/env bash
# ==========================================================================
# gate_idle_bad.sh
# Idle and memory clock gate checks with a gate held open
# ==========================================================================
set -uo pipefail

work=$1
simulator=$2
rm -rf "$work/copy"
mkdir -p "$work/copy"
cp -r design.json rtl tb tests "$work/copy/"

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

# The clock gate of every bank stays open
rm -rf "$work/memory_copy"
mkdir -p "$work/memory_copy"
cp -r design.json rtl tb tests "$work/memory_copy/"
sed -i "s/\.enable      (ce),/.enable      (1'b1),/" "$work/memory_copy/rtl/awc_bank_ram.sv"
if [ "$(diff rtl/awc_bank_ram.sv "$work/memory_copy/rtl/awc_bank_ram.sv" | grep -c '^>')" != 1 ]; then
  echo "bad input not made: the bank clock gate enable was not found"
  exit 1
fi

if python3 tests/gate_idle.py --root "$work/memory_copy" --simulator "$simulator" --work "$work/memory_run" \
     > "$work/memory_gate_bad.log" 2>&1; then
  echo "bad input not caught: bank clock gate enable held at 1"
  exit 1
fi
if ! grep -q "memory gate: bank 0 gated clock rose" "$work/memory_run/"*workload*.log; then
  echo "bad input failed without its message: memory gate: bank 0 gated clock rose"
  exit 1
fi
echo "bad input caught: bank clock gate enable held at 1 ($(grep -h -m1 -o 'memory gate: bank 0 gated clock rose.*' "$work/memory_run/"*workload*.log))"
