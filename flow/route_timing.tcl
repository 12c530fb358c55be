# ===========================================================================
# route_timing.tcl
# Timing repair on the routed design, then its reports
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]

# Scan enable network released for the slew repair
set ::scan_enable_hold 0
source $flow_dir/scan_enable_lock.tcl

# Late clock branches and clock slew
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source $flow_dir/clock_late_sinks.tcl
source $flow_dir/clock_routed_slew.tcl

# Each round extracts, repairs setup, hold and limits, routes the changes
# and keeps the round only if it gained. Slew is repaired to 81 ps, 10%
# under the limit: with the stock margin four clock gate SE pins on the
# scan enable network read 94 ps at SS on the sign-off extraction. Ends
# that meet the hold margin get no padding: on the 666 ps layout the repair
# padded 1,192 such ends with 830 buffers (65 um2) for coupling and
# variation, where every end already met the margin (specification,
# section 12).
set_dont_use $::env(DONT_USE_CELLS)
repair_routed_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_margin $::env(ROUTED_HOLD_SLACK_MARGIN) \
  -hold_args [list -hold_missed_only] \
  -setup_margin $::env(ROUTED_SETUP_SLACK_MARGIN) \
  -design_args [list -slew_margin 10] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]

# SLVT share
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source $flow_dir/threshold_recovery.tcl

# The checker writes one entry for each marker that is left.
set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
detailed_route -check_only -output_drc $drc_file
set drc [open $drc_file]
set markers [regexp -all -line {^violation type} [read $drc]]
close $drc
utl::info FLW 892 "$markers router violations after timing repair"

set ::clock_tree_built 1
set report_stage 5_2_route
source $flow_dir/stage_report.tcl
