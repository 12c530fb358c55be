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
# a memory's own clock buffers gets 500 times, which delays one memory clock
# pin and no register.
pattern='^clknet_leaf_[0-9]+_clk_core$'
scale=30
if [ "$check" = skew-memory ]; then
  pattern='^clock_memory_[0-9]+_out$'
  scale=500
fi
python3 - "$spef" "$work/leaf_$check.spef" "$pattern" "$scale" <<'PYTHON' || { echo "no net matching $pattern in $spef"; exit 1; }
import re, sys
source, target, pattern, scale = sys.argv[1], sys.argv[2], re.compile(sys.argv[3]), float(sys.argv[4])
lines = open(source).read().split("\n")
names = {}
for line in lines:
    words = line.split()
    if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit() and pattern.search(words[1]):
        names[words[0]] = words[1]

# the first matching net with at least one load
chosen, net, section, pins = None, None, "", 0
for line in lines:
    words = line.split()
    if words[:1] == ["*D_NET"]:
        net, pins = (words[1] if words[1] in names else None), 0
    elif net and words[:1] == ["*I"]:
        pins += 1
    elif net and words[:1] == ["*END"]:
        if pins >= 2:
            chosen = net
            break
        net = None
if chosen is None:
    sys.exit(1)
print("damaged net " + names[chosen], file=sys.stderr)

out = []
inside = False
for line in lines:
    words = line.split()
    if words[:1] == ["*D_NET"]:
        inside, section = words[1] == chosen, ""
    elif inside and words[:1] in (["*CAP"], ["*RES"], ["*CONN"]):
        section = words[0]
    elif inside and words[:1] == ["*END"]:
        inside = False
    elif inside and section == "*CAP" and len(words) == 3:
        line = f"{words[0]} {words[1]} {float(words[2]) * scale:g}"
    elif inside and section == "*RES" and len(words) == 4:
        line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * scale:g}"
    out.append(line)
open(target, "w").write("\n".join(out))
PYTHON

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
