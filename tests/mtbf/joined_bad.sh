#!/usr/bin/env bash
# ==========================================================================
# joined_bad.sh
# Synchronizer stages apart, which the MTBF step must refuse
# ==========================================================================

set -u

netlist=${1:?usage: joined_bad.sh NETLIST WORK}
work=${2:?usage: joined_bad.sh NETLIST WORK}
here=$(dirname "$0")
mkdir -p "$work"
failures=0

expect_refused() {
  local name=$1 pattern=$2
  python3 "$here/mtbf.py" --netlist "$work/$name.v" --spef /dev/null --sdc /dev/null \
    --work "$work/$name" --stages-only > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -eq 0 ]; then
    echo "joined_bad: $name: accepted"
    failures=$((failures + 1))
  elif ! grep -q "$pattern" "$work/$name.log"; then
    echo "joined_bad: $name: refused for another reason"
    cat "$work/$name.log"
    failures=$((failures + 1))
  else
    echo "joined_bad: $name: refused as expected"
  fi
}

# The request synchronizer's second stage reads a net of its own, as if a
# buffer stood between the stages, and on another clock net.
python3 - "$netlist" "$work" <<'PYTHON'
import re, sys
netlist, work = sys.argv[1], sys.argv[2]
text = open(netlist).read()
match = re.search(r'(\\u_cdc\.u_req_sync\.sync_q\S*\s+\((?:[^;]*?))\.D\(([^)]*)\)', text)
if not match:
    sys.exit('joined_bad: no second stage of u_cdc.u_req_sync in ' + netlist)
start, end = match.span(2)
open(f'{work}/between.v', 'w').write(text[:start] + 'joined_bad_net' + text[end:])
match = re.search(r'(\\u_cdc\.u_req_sync\.sync_q\S*\s+\((?:[^;]*?))\.CLK\(([^)]*)\)', text)
if not match:
    sys.exit('joined_bad: no clock pin on the second stage of u_cdc.u_req_sync')
start, end = match.span(2)
open(f'{work}/leaves.v', 'w').write(text[:start] + 'joined_bad_clock' + text[end:])
PYTHON
[ $? -eq 0 ] || exit 1

expect_refused between "a cell stands between"
expect_refused leaves "different clock nets"
exit $failures
