#!/usr/bin/env bash
# ==========================================================================
# derates_bad.sh
# Derate check on a functional SDC with the end of life left out
# ==========================================================================
set -uo pipefail

netlist=$1
work=$2
timer=${TIMER:-sta}
mkdir -p "$work"

# Late cell derate of 5% OCV alone
sed 's/^set_timing_derate -late  -cell_delay 1.11$/set_timing_derate -late  -cell_delay 1.05/' \
  constraints/lysekil_awc_func.sdc > "$work/func_no_eol.sdc"
if cmp -s constraints/lysekil_awc_func.sdc "$work/func_no_eol.sdc"; then
  echo "bad input not made: no late cell derate of 1.11 in the functional SDC"
  exit 1
fi

if CHECK_NETLIST=$netlist CHECK_SDC=$work/func_no_eol.sdc CHECK_WRITTEN=$work/func_no_eol_written.sdc \
     "$timer" -no_init -exit tests/derates.tcl > "$work/func_no_eol.log" 2>&1; then
  echo "bad input not caught: SDC without end-of-life derate"
  exit 1
fi
if ! grep -q "derate cell_delay late design .*expected 1.11" "$work/func_no_eol.log"; then
  echo "bad input failed without its message: derate cell_delay late design expected 1.11"
  exit 1
fi
echo "bad input caught: SDC without end-of-life derate ($(grep -m1 'expected 1.11' "$work/func_no_eol.log"))"
