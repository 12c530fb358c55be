# ===========================================================================
# scan_enable_lock.tcl
# The scan enable network held as the placement's slew repair left it
# ===========================================================================

# The scan enable is free in the layout, so every repair sees its nets. On
# the 666 ps layout, setup repair sized the leaf buffers down for area and
# then rebuffered them for slew: 1,550 cells, 29 deep, 166 um2, against 559
# cells and 3 levels as built (specification, section 12). Once the slew
# repair of the placement has run, every buffer and net between the port
# and the SE pins is held until the routed repair. The clock tree stage
# moves clock gates to their registers, away from the leaf that was built
# for their SE pins, so the routed slew repair may work on the network
# again: it is released with scan_enable_hold set to 0.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/query.tcl

if {![info exists ::scan_enable_hold]} {
  set ::scan_enable_hold 1
}
set block [ord::get_db_block]
set held_cells 0
set held_nets 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    $net setDoNotTouch $::scan_enable_hold
    incr held_nets
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      $inst setDoNotTouch $::scan_enable_hold
      incr held_cells
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set nets $next
}
utl::info FLW 904 "scan enable network [expr {$::scan_enable_hold ? "held" : "released"}]: $held_cells buffers and inverters, $held_nets nets"
