# ===========================================================================
# global_route_report.tcl
# Slack and clock arrivals on the global routes
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]

set ::clock_tree_built 1
source $flow_dir/clock_slew_repair.tcl

set report_stage 5_1_grt
source $flow_dir/stage_report.tcl
