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
# back and tried again in halves. Clock cells, spares and held cells stay.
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
#
# A batch is judged on the worst slack. Cells on one path each keep 30 ps
# alone but can take that path under the margin together, so a batch that
# fails is split in halves and tried again, and a single cell that fails
# keeps its SLVT master. The slack of every cell of a batch is read again
# before it is swapped, since earlier batches lower it.
proc cell_setup_slack {inst} {
  set slack ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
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
  return $slack
}

proc swap_group {items} {
  set undo {}
  foreach item $items {
    lassign $item inst twin
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  incr ::recovery_checks
  set setup [worst_slack -max -scene slow]
  set hold [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
  if {$setup >= $::recovery_setup_margin && $hold >= $::recovery_hold_floor} {
    return [llength $items]
  }
  foreach item $undo {
    lassign $item inst master
    $inst swapMaster $master
  }
  if {[llength $items] == 1} {
    incr ::recovery_kept
    return 0
  }
  set half [expr {[llength $items] / 2}]
  set done [swap_group [lrange $items 0 [expr {$half - 1}]]]
  incr done [swap_group [lrange $items $half end]]
  return $done
}

set slvt [slvt_count $block]
set needed [expr {$slvt - int(floor($share_target * $total))}]
set candidates [lsort -real -decreasing -index 2 $candidates]
set swapped 0
set ::recovery_checks 0
set ::recovery_kept 0
set check_limit 400
set stopped "the share reached its target"
set setup_before [worst_slack -max -scene slow]
set hold_before [expr {min([worst_slack -min -scene slow], [worst_slack -min -scene fast])}]
set hold_floor [expr {min($hold_margin, $hold_before)}]
set ::recovery_setup_margin $setup_margin
set ::recovery_hold_floor $hold_floor
set next 0
while {$needed > $swapped} {
  if {$next >= [llength $candidates]} {
    set stopped "no candidate was left"
    break
  }
  if {$::recovery_checks >= $check_limit} {
    set stopped "the step reached its $check_limit timing updates"
    break
  }
  set batch {}
  while {[llength $batch] < min($batch_size, $needed - $swapped) && $next < [llength $candidates]} {
    set item [lindex $candidates $next]
    incr next
    set slack [cell_setup_slack [lindex $item 0]]
    if {$slack ne "" && $slack >= $slack_floor} {
      lappend batch $item
    }
  }
  if {[llength $batch] > 0} {
    incr swapped [swap_group $batch]
  }
}
set stopped [format "%s, %d cells kept at SLVT by the margins, %d timing updates" $stopped \
  $::recovery_kept $::recovery_checks]

set slvt_after [slvt_count $block]
utl::info FLW 905 [format "threshold recovery: %d SLVT cells to LVT, SLVT %d to %d of %d cells (%.1f%%), setup WNS %.1f to %.1f ps; %s" \
  $swapped $slvt $slvt_after $total [expr {100.0 * $slvt_after / $total}] $setup_before \
  [worst_slack -max -scene slow] $stopped]
