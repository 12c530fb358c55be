#!/usr/bin/env bash
# ==========================================================================
# power_units_bad.sh
# Power split on a broken instance power table
# ==========================================================================
set -uo pipefail

instances=$1
netlist=$2
limits=$3
work=$4
mkdir -p "$work"

# $1 case, $2 broken table, $3 expected message
expect_refusal() {
  if python3 flow/power_units.py --instances "$2" --netlist "$netlist" --limits "$limits" \
       --out "$work/$1.rst" > "$work/$1.log" 2>&1; then
    echo "bad input not caught: $1"
    exit 1
  fi
  if ! grep -q "$3" "$work/$1.log"; then
    echo "bad input failed without its message: $3"
    tail -n 3 "$work/$1.log"
    exit 1
  fi
  echo "bad input caught: $1 ($(grep -m1 "$3" "$work/$1.log"))"
}

# A register's line cut after its cell name
awk -F '\t' 'BEGIN { OFS = FS } !done && $1 ~ /dac_data/ { print $1, $2; done = 1; next } { print }' \
  "$instances" > "$work/truncated.tsv"
expect_refusal truncated "$work/truncated.tsv" "fields, expected 6"

# A clock tree buffer missing from the table
grep -v -P '^clkbuf_0_clk_core\t' "$instances" > "$work/missing.tsv"
expect_refusal missing "$work/missing.tsv" "have no power figure"
