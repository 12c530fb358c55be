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

# the die widened by 1.08 um and heightened by 0.72 um, still 3:2
sed 's/^DIEAREA ( 0 0 ) ( 239760 159840 ) ;/DIEAREA ( 0 0 ) ( 240840 160560 ) ;/' "$placed" > "$scratch/die.def"

status=0
expect_failure die "is not the outline frozen" "$scratch/die.def" "$@" || status=1
expect_failure orient "does not face the spine" "$scratch/orient.def" "$@" || status=1
expect_failure pin "not the south" "$scratch/pin.def" "$@" || status=1
exit $status
