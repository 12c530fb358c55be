# ===========================================================================
# final_timing.tcl
# Final slack on the extracted parasitics
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]

set ::clock_tree_built 1
set report_stage 6_final
source $flow_dir/stage_report.tcl
