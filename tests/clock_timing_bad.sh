#!/usr/bin/env bash
# ==========================================================================
# clock_timing_bad.sh
# Clock slew or skew check on a damaged leaf net
# ==========================================================================
set -uo pipefail

def=$1
spef=$2
work=$3
check=$4
timer=${TIMER:-openroad}
mkdir -p "$work"

# The first core leaf net gets 30 times its resistance and capacitance, as
# if it had been routed far too long. For the memory case, the first net of
# a memory's own clock buffers gets 60 times, which delays one memory clock
# pin and no register.
pattern='^clknet_leaf_[0-9]+_clk_core$'
scale=30
if [ "$check" = skew-memory ]; then
  pattern='^clock_memory_[0-9]+_out$'
  scale=60
fi
awk -v scale=$scale -v pattern="$pattern" '
  /^\*NAME_MAP/ { in_map = 1 }
  in_map && !net && $2 ~ pattern { net = $1; print "damaged net " $2 > "/dev/stderr" }
  /^\*D_NET/ { in_net = ($2 == net); section = "" }
  in_net && /^\*(CAP|RES|CONN)/ { section = $1 }
  in_net && section == "*CAP" && NF == 3 { $3 = $3 * scale }
  in_net && section == "*RES" && NF == 4 { $4 = $4 * scale }
  /^\*END/ { in_net = 0 }
  { print }
  END { if (!net) exit 1 }
' "$spef" > "$work/leaf_$check.spef" || { echo "no net matching $pattern in $spef"; exit 1; }

expect_failure() {
  local label=$1
  local message=$2
  local script=$3
  if CHECK_DEF=$def CHECK_SPEF=$work/leaf_$check.spef CHECK_SDC=constraints/lysekil_awc_func.sdc \
     CHECK_CORNER=slow CHECK_MODE=func CHECK_REPORT=$work/$label.rpt \
     "$timer" -no_init -threads 1 -exit "$script" > "$work/$label.log" 2>&1; then
    echo "bad input not caught: $label"
    return 1
  fi
  if ! grep -q "$message" "$work/$label.log"; then
    echo "bad input $label failed without its message: $message"
    return 1
  fi
  echo "bad input caught: $label ($(grep -m1 "$message" "$work/$label.log"))"
}

case $check in
  slew) expect_failure slew "clock slew: FAIL" tests/clock_slew.tcl ;;
  skew) expect_failure skew "clock skew: FAIL" tests/clock_skew.tcl ;;
  skew-memory) expect_failure skew_memory "clock skew: FAIL" tests/clock_skew.tcl ;;
  *) echo "no check named $check"; exit 1 ;;
esac
