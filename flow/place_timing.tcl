# ===========================================================================
# place_timing.tcl
# Setup repair on the legal placement, then its reports
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]

# Hold waits for the clock tree. Sizing for setup leaves a few slews over
# the limit, which repair_design mends, and the second setup pass takes up
# what that costs. The repair also takes itself back when full timing ends
# worse than it began, as it did once on the reset path into the clock
# gates' enables, and the second pass starts afresh from there.
source $flow_dir/scan_enable_lock.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
repair_design_helper
repair_timing_helper -setup

source $flow_dir/region_members.tcl
detailed_placement
check_placement
source $flow_dir/spare_repeaters.tcl
estimate_parasitics -placement

source $flow_dir/placement_report.tcl
set report_stage 3_place
source $flow_dir/stage_report.tcl
