# ===========================================================================
# clock_timing.tcl
# Port budgets from the built tree, then setup and hold repair
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]

source $flow_dir/scan_reorder.tcl

# Synchronizer stages held again for every repair that follows
source $flow_dir/synchronizers.tcl
hold_synchronizers [ord::get_db_block] 1

# The SDC counts port budgets from the mean arrival once the tree stands.
# The scan enable stays free, as from the floorplan on.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
read_sdc $flow_dir/shift.sdc
set_propagated_clock [all_clocks]

# Links of the reordered chains that leave a leaf can be long, and their
# scan inputs load the functional outputs that drive them. Slew repair
# buffers those links first, so that setup repair does not size up the
# cones behind them.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
repair_timing_helper

# Spare repeaters in full gaps
set ::repeater_stage reserve
source $flow_dir/spare_repeaters.tcl
detailed_placement
check_placement
set ::repeater_stage check
source $flow_dir/spare_repeaters.tcl
write_def $::env(RESULTS_DIR)/4_cts_placed.def
estimate_parasitics -placement

set report_stage 4_cts
source $flow_dir/stage_report.tcl
