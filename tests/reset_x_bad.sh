#!/usr/bin/env bash
# ==========================================================================
# reset_x_bad.sh
# Reset simulation with interrupt registers left without reset
# ==========================================================================
set -uo pipefail

work=$1
simulator=$2
rm -rf "$work/copy"
mkdir -p "$work/copy/tests"
cp -r design.json rtl tb "$work/copy/"
cp tests/reset_x_tb.sv "$work/copy/tests/"

# Status and enable registers of the interrupt keep their value in reset
sed -i -e "s/irq_status_q <= '0;/irq_status_q <= irq_status_q;/" \
       -e "s/irq_enable_q <= '0;/irq_enable_q <= irq_enable_q;/" "$work/copy/rtl/awc_ahb_slave.sv"
if [ "$(diff rtl/awc_ahb_slave.sv "$work/copy/rtl/awc_ahb_slave.sv" | grep -c '^>')" != 2 ]; then
  echo "bad input not made: the interrupt register resets were not found"
  exit 1
fi

if python3 tests/reset_x.py --root "$work/copy" --simulator "$simulator" --work "$work/run" \
     > "$work/reset_x_bad.log" 2>&1; then
  echo "bad input not caught: interrupt registers without reset"
  exit 1
fi
if ! grep -q "irq unknown" "$work/reset_x_bad.log"; then
  echo "bad input failed without its message: irq unknown"
  exit 1
fi
echo "bad input caught: interrupt registers without reset ($(grep -m1 'irq unknown' "$work/reset_x_bad.log"))"
