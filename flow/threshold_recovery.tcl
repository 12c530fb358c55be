# ===========================================================================
# threshold_recovery.tcl
# SLVT share held under its bound on the routed design
# ===========================================================================

# The repairs choose thresholds for slack alone, and a clock tree that
# left more slack took the SLVT share to 28.7% on one layout of the grade,
# over the 28% bound (specification, section 12). Here the SLVT data
# cells with the most setup slack go to their LVT twin, largest slack
# first, until the share is under the target. A twin has the same
# footprint and pins, so no wire changes. A batch that takes the worst
# setup slack under the routed margin, or hold under its margin, is taken
# back and ends the step. Clock cells, spares and held cells stay.
set share_target   0.275
set slack_floor    30.0
set batch_size     200
set setup_margin   $::env(ROUTED_SETUP_SLACK_MARGIN)
set hold_margin    $::env(ROUTED_HOLD_SLACK_MARGIN)

set block [ord::get_db_block]
set db [ord::get_db]

# Cells
set total 0
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr total
  set name [$master getName]
  if {![string match *_ASAP7_75t_SL $name]} {
    continue
  }
  if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]]} {
    continue
  }
  set twin [$db findMaster "[string range $name 0 end-2]L"]
  if {$twin eq "NULL"} {
    continue
  }
  set slack ""
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack eq "" || $pin_slack eq "INF"} {
      continue
    }
    if {$slack eq "" || $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  if {$clocked || $slack eq "" || $slack < $slack_floor} {
    continue
  }
  lappend candidates [list $inst $twin $slack]
}

proc slvt_count {block} {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Swaps in batches
set slvt [slvt_count $block]
set needed [expr {$slvt - int(floor($share_target * $total))}]
set candidates [lsort -real -decreasing -index 2 $candidates]
set swapped 0
set stopped "the share reached its target"
set setup_before [worst_slack -max -scene slow]
set hold_before [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
set hold_floor [expr {min($hold_margin, $hold_before)}]
while {$needed > $swapped} {
  if {[llength $candidates] == 0} {
    set stopped "no candidate was left"
    break
  }
  set batch [lrange $candidates 0 [expr {min($batch_size, $needed - $swapped) - 1}]]
  set candidates [lrange $candidates [llength $batch] end]
  set undo {}
  foreach item $batch {
    lassign $item inst twin
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  set setup [worst_slack -max -scene slow]
  set hold [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
  if {$setup < $setup_margin || $hold < $hold_floor} {
    foreach item $undo {
      lassign $item inst master
      $inst swapMaster $master
    }
    set stopped [format "a batch took setup to %.1f ps and hold to %.1f ps and was taken back" $setup $hold]
    break
  }
  incr swapped [llength $batch]
}

set slvt_after [slvt_count $block]
utl::info FLW 905 [format "threshold recovery: %d SLVT cells to LVT, SLVT %d to %d of %d cells (%.1f%%), setup WNS %.1f to %.1f ps; %s" \
  $swapped $slvt $slvt_after $total [expr {100.0 * $slvt_after / $total}] $setup_before \
  [worst_slack -max -scene slow] $stopped]
