# ===========================================================================
# stage_report.tcl
# Slack, cells, area and threshold mix at the end of a stage
# ===========================================================================

# The caller names the stage in report_stage. Clock arrivals are reported
# once the tree is built.
set flow_dir [file dirname [file normalize [info script]]]
set block [ord::get_db_block]
set summary_file $::env(REPORTS_DIR)/${report_stage}_summary.rpt
set out [open $summary_file w]

# ---------------------------------------------------------------------------
# Slack by corner
# ---------------------------------------------------------------------------

foreach corner {slow fast} {
  puts $out [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

set cells 0
set slvt 0
set area 0.0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
}
set dbu [$block getDbUnitsPerMicron]
puts $out [format "cells %d (%d buffers), area %.1f um2, SLVT %d (%.1f %%)" \
  $cells $buffers [expr {$area / $dbu / $dbu}] $slvt [expr {100.0 * $slvt / $cells}]]

close $out
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $summary_file

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set clock_report_file $::env(REPORTS_DIR)/${report_stage}_clock.rpt
  source $flow_dir/clock_report.tcl
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $summary_file
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $summary_file

set text [open $summary_file]
puts [read $text 400]
close $text
utl::info FLW 891 "stage summary in $summary_file"
