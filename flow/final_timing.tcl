# ===========================================================================
# final_timing.tcl
# Final slack on the extracted parasitics
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]

set ::clock_tree_built 1
set report_stage 6_final
source $flow_dir/stage_report.tcl

# ---------------------------------------------------------------------------
# Both speed grades
# ---------------------------------------------------------------------------

# The one layout serves the 1.5 GHz grade and the 1.4 GHz part. The SDC is
# read again at each core period, the flow's own last, and the slack at each corner is written
# for the layout run check (specification, section 12).
set grades_file $::env(REPORTS_DIR)/6_final_grades.rpt
set out [open $grades_file w]
foreach period {714 666} {
  set ::env(CORE_PERIOD_PS) $period
  read_sdc $::env(FUNC_SDC_FILE)
  set_propagated_clock [all_clocks]
  set read_period [expr {round([get_property [get_clocks clk_core] period])}]
  if {$read_period != $period} {
    utl::error FLW 902 "the SDC gave clk_core a period of $read_period ps, not $period ps"
  }
  foreach corner {slow fast} {
    puts $out [format "period %d ps %-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
      $period $corner [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}
close $out
utl::info FLW 903 "slack at both core periods in $grades_file"
