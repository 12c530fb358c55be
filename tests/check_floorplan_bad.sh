#!/usr/bin/env bash
# ==========================================================================
# check_floorplan_bad.sh
# Floorplan check on deliberately broken layouts
# ==========================================================================
set -uo pipefail

floorplan=$1
placed=$2
shift 2
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

# Each case breaks one target and must make the check fail with its message.
expect_failure() {
  local label=$1
  local message=$2
  local def=$3
  if python3 tests/check_floorplan.py --floorplan "$floorplan" --placed "$def" "$@" \
       > "$scratch/$label.log" 2>&1; then
    echo "bad input not caught: $label"
    return 1
  fi
  if ! grep -q "$message" "$scratch/$label.log"; then
    echo "bad input $label failed without its message: $message"
    return 1
  fi
  echo "bad input caught: $label"
}

# bank 0 turned away from its spine
sed 's/\(g_bank\\\[0\\\]\.u_bank_ram\.u_macro fakeram_256x64 + FIXED ( [0-9]* [0-9]* )\) FN/\1 N/' \
  "$placed" > "$scratch/orient.def"

# lane 0 bit 3 moved to the north edge
awk '/^    - dac0_data\[3\] /{hit=1} hit && /FIXED|PLACED/{sub(/\( [0-9]+ [0-9]+ \)/, "( 5000 166000 )"); hit=0} {print}' \
  "$placed" > "$scratch/pin.def"

# the outline of release 1.3, 239.76 x 159.84 um with 584 rows of 4,400 sites
awk 'BEGIN{done=0} /^ROW /{if(!done){for(i=0;i<584;i++)printf "ROW ROW_%d asap7sc7p5t 1080 %d %s DO 4400 BY 1 STEP 54 0 ;\n", i, 1080+270*i, (i%2?"FS":"N"); done=1} next}
     /^DIEAREA/{print "DIEAREA ( 0 0 ) ( 239760 159840 ) ;"; next} {print}' \
  "$floorplan" > "$scratch/outline13_floorplan.def"
sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 239760 159840 ) ;/' "$placed" > "$scratch/outline13.def"

status=0
floorplan="$scratch/outline13_floorplan.def" expect_failure outline13 "starting utilization" "$scratch/outline13.def" "$@" || status=1
expect_failure orient "does not face the spine" "$scratch/orient.def" "$@" || status=1
expect_failure pin "not the south" "$scratch/pin.def" "$@" || status=1
exit $status
