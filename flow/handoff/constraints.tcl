# ===========================================================================
# constraints.tcl
# One mode's constraints resolved on the routed block
# ===========================================================================

source [file join [file dirname [info script]] kit.tcl]

set out_dir  $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set mode     $::env(HANDOFF_MODE)
# The view's name: the mode, or the mode and grade where the caller names it
set view     lysekil_awc_$mode
if {[info exists ::env(HANDOFF_OUT_SDC)] && $::env(HANDOFF_OUT_SDC) ne ""} {
  set view [file rootname [file tail $::env(HANDOFF_OUT_SDC)]]
}

# The port budgets count from the register nearest the mean clock arrival,
# which is chosen here at SS, the corner that the setup budgets are held at.
read_kit_liberty SS
read_kit_lef
read_def [input_file HANDOFF_DEF]
read_spef [input_file HANDOFF_SPEF]
check_annotation

set ::clock_tree_built 1
read_sdc [input_file HANDOFF_SDC]

# The written file names the chosen registers and sources no other script, so a
# timer reads it with the netlist and SPEF alone.
set raw [file join $work_dir $view.raw]
write_sdc -no_timestamp $raw

# The timer writes the derates of library cells in no fixed order, so each
# run of them is sorted, to keep the bytes the same for the same layout.
set in [open $raw]
set lines [lsearch -all -inline -not [split [read $in] \n] "*generated-by:*"]
close $in
set sorted {}
set derates {}
foreach line [concat $lines [list ""]] {
  if {[regexp {^set_timing_derate .*\[get_lib_cells } $line]} {
    lappend derates $line
    continue
  }
  lappend sorted {*}[lsort $derates] $line
  set derates {}
}
set out [open $raw w]
puts $out "# Times in ps and capacitances in fF, the units of the ASAP7 libraries\n"
puts -nonewline $out [join [lrange $sorted 0 end-1] \n]
close $out

set period [expr {round([get_property [get_clocks clk_core] period])}]
write_view [file join $out_dir $view.sdc] hash "Constraints of the $mode mode, clk_core at $period ps" $raw
