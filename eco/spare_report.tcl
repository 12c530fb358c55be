# ==========================================================================
# spare_report.tcl
# Free spares of the routed base, with no change made
# ==========================================================================

source [file join [file dirname [file normalize [info script]]] frame.tcl]

write_spare_report "no change" 0
utl::info ECO 22 "[llength $spares] free spare cells on the base"
