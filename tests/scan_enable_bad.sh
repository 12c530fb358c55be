#!/usr/bin/env bash
# ==========================================================================
# scan_enable_bad.sh
# Scan enable check on broken layouts and reports
# ==========================================================================
set -uo pipefail

def=$1
spef=$2
netlist=$3
summary=$4
listing=$5
work=$6
threads=${7:-2}
timer=${TIMER:-openroad}
sdc=constraints/lysekil_awc_shift.sdc
limits=signoff/lysekil_awc.limits.toml

for input in "$def" "$spef" "$netlist" "$summary" "$listing" "$sdc" "$limits"; do
  if [ ! -r "$input" ]; then
    echo "scan enable bad inputs: cannot read $input"
    exit 1
  fi
done
if ! command -v "$timer" > /dev/null; then
  echo "scan enable bad inputs: timer $timer not found"
  exit 1
fi
mkdir -p "$work"
status=0

expect_failure() {
  local label=$1
  local message=$2
  shift 2
  if "$@" > "$work/$label.log" 2>&1; then
    echo "bad input not caught: $label"
    status=1
    return
  fi
  if ! grep -q -- "$message" "$work/$label.log"; then
    echo "bad input $label failed without its message: $message"
    tail -n 3 "$work/$label.log"
    status=1
    return
  fi
  echo "bad input caught: $label ($(grep -m1 -- "$message" "$work/$label.log"))"
}

judge() {
  python3 tests/scan_enable.py --netlist "$1" --sdc "$sdc" --limits "$2" --run "$3" "$4"
}

# --------------------------------------------------------------------------
# Layout with one SE pin cut off
# --------------------------------------------------------------------------

# The first flop on a scan enable buffer's net loses its SE connection. The
# SPEF still names the pin, which the timer only warns about.
python3 - "$def" "$work/cut.def" <<'PYTHON' || { echo "scan enable bad inputs: no SE pin on a scan enable net of $def"; exit 1; }
import re, sys
source, target = sys.argv[1:]
pin = re.compile(r"\( (\S+) SE \) ?")
done = False
inside = False
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        if not done:
            if line.startswith("NETS "):
                inside = True
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if words[1].startswith("scan_enable_buffer_"):
                    match = pin.search(line)
                    if match:
                        print("cut SE of " + match.group(1), file=sys.stderr)
                        line = line[:match.start()] + line[match.end():]
                        done = True
        writer.write(line)
sys.exit(0 if done else 1)
PYTHON

expect_failure cut_se "not driven from scan_en through buffers and inverters only" \
  env CHECK_DEF="$work/cut.def" CHECK_SPEF="$spef" CHECK_SDC="$sdc" CHECK_CORNER=slow \
  CHECK_LISTING="$work/cut.pins" CHECK_REPORT="$work/cut.rpt" \
  "$timer" -no_init -threads "$threads" -exit tests/scan_enable.tcl
rm -f "$work/cut.def"

# --------------------------------------------------------------------------
# Reports and limits
# --------------------------------------------------------------------------

# A listing row without its slew columns
awk 'NR == 3 { print $1, $2, $3, $4, $7, $8; next } { print }' "$listing" > "$work/short_row.pins"
expect_failure short_row "cannot parse" judge "$netlist" "$limits" "$summary" "$work/short_row.pins"

# A summary without its worst pins
awk '/^worst$/ { skip = 1 } skip && /^$/ { skip = 0; next } !skip' "$summary" > "$work/no_worst.rpt"
expect_failure no_worst "no section worst" judge "$netlist" "$limits" "$work/no_worst.rpt" "$listing"

# A netlist with one scan flop more than the layout that was timed
python3 - "$netlist" "$work/extra_flop.v" <<'PYTHON' || { echo "scan enable bad inputs: cannot copy a scan flop of $netlist"; exit 1; }
import re, sys
source, target = sys.argv[1:]
text = open(source).read()
match = re.search(r"^ *SDF\w+ +(\\\S+|\S+) +\(.*?\);\n", text, re.MULTILINE | re.DOTALL)
if not match:
    sys.exit(1)
extra = match.group(0).replace(match.group(1), "extra_scan_flop", 1)
open(target, "w").write(text[:match.end()] + extra + text[match.end():])
PYTHON
expect_failure extra_flop "the netlist holds" judge "$work/extra_flop.v" "$limits" "$summary" "$listing"

# A worst arrival past the shift period, in the summary and its listing
worst=$(awk '/^worst$/ { inside = 1 } inside && $1 == "arrival" { print $2; exit }' "$summary")
awk -v worst=" $worst " '/^worst$/ { inside = 1 } inside && $1 == "arrival" { sub(worst, " 10500.00 ") } { print }' \
  "$summary" > "$work/late.rpt"
sed "3s/ $worst / 10500.00 /" "$listing" > "$work/late.pins"
expect_failure late "does not fit in the shift period" judge "$netlist" "$limits" "$work/late.rpt" "$work/late.pins"

# Limits without the slew limit
grep -v "^max_slew_ns" "$limits" > "$work/no_slew.toml"
expect_failure no_slew_limit "cannot read the slew limit" judge "$netlist" "$work/no_slew.toml" "$summary" "$listing"

if [ $status -ne 0 ]; then
  echo "scan enable bad inputs: FAIL, logs in $work"
  exit 1
fi
