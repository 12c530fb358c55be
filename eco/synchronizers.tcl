# ==========================================================================
# synchronizers.tcl
# ECO: reset synchronizer stages joined pin to pin
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set touched_nets  [dict create]
set removed_cells {}
set moved_cells   {}

# --------------------------------------------------------------------------
# Queries and edits
# --------------------------------------------------------------------------

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  return [$iterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "eco: net [$net getName] has no driver"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  foreach held [list [$iterm getNet] $net] {
    if {$held ne "NULL" && [$held isDoNotTouch]} {
      error "eco: net [$held getName] is dont_touch"
    }
  }
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  touch $net
  utl::info ECO 1 "[$inst getName]/$pin to [$net getName]"
}

# A removed cell takes with it the nets that only it drove.
proc remove_cell {inst} {
  set name [$inst getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    touch $net
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched_nets [$net getName]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  lappend ::removed_cells $name
  utl::info ECO 2 "removed $name"
}

# Cells from a first stage's QN to the second stage's pin, each with
# that one load
proc cells_between {first second pin} {
  set target [pin_net $first QN]
  set net    [pin_net $second $pin]
  set cells  {}
  while {$net ne $target} {
    set driver [[net_driver $net] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(INV|BUF|HB)} $master] || [llength [net_loads $net]] != 1} {
      error "eco: $master [$driver getName] between [$first getName] and [$second getName]"
    }
    lappend cells $driver
    set net [pin_net $driver A]
  }
  return $cells
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($::dbu)}]
}

# --------------------------------------------------------------------------
# Free sites next to the first stage
# --------------------------------------------------------------------------

proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

# Nearest run of fillers in the rows around an anchor that is wide enough
# for the master; returns the row, x and the fillers to take out.
proc filler_gap {anchor master} {
  set width [$master getWidth]
  lassign [$anchor getLocation] anchor_x anchor_y
  set reach [expr {12 * $::dbu}]

  set rows [dict create]
  foreach row [$::block getRows] {
    set row_y [[$row getBBox] yMin]
    if {abs($row_y - $anchor_y) <= $reach} {
      dict set rows $row_y $row
    }
  }
  set cells [dict create]
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]] && [$box xMax] >= $anchor_x - $reach &&
        [$box xMin] <= $anchor_x + $reach} {
      dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
  }

  set best {}
  dict for {row_y row_cells} $cells {
    set row_cells [lsort -integer -index 0 $row_cells]
    for {set first 0} {$first < [llength $row_cells]} {incr first} {
      lassign [lindex $row_cells $first] start end inst
      if {![is_filler $inst]} {
        continue
      }
      set taken [list $inst]
      set run_end $end
      for {set next [expr {$first + 1}]} {$run_end - $start < $width && $next < [llength $row_cells]} {incr next} {
        lassign [lindex $row_cells $next] next_start next_end next_inst
        if {$next_start != $run_end || ![is_filler $next_inst]} {
          break
        }
        lappend taken $next_inst
        set run_end $next_end
      }
      if {$run_end - $start < $width} {
        continue
      }
      set cost [expr {abs($start - $anchor_x) + abs($row_y - $anchor_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost [dict get $rows $row_y] $start $taken]
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free sites for [$master getName] near [$anchor getName]"
  }
  return [lrange $best 1 end]
}

proc move_next_to {inst anchor} {
  lassign [filler_gap $anchor [$inst getMaster]] row x fillers
  foreach filler $fillers {
    lappend ::removed_fillers [$filler getName]
    odb::dbInst_destroy $filler
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  lappend ::moved_cells [$inst getName]
  utl::info ECO 3 "moved [$inst getName] to [format %.3f [expr {double($x) / $::dbu}]] [format %.3f [expr {double([[$row getBBox] yMin]) / $::dbu}]] by [$anchor getName]"
}

set removed_fillers {}
set added_cells     {}

# A moved first stage is further from the cells that drive its data and
# scan inputs, which do not drive the longer wires within the slew limit. A
# buffer next to each such driver drives the wire instead.
proc buffer_far_input {inst pin} {
  set input [$inst findITerm $pin]
  if {$input eq "NULL"} {
    return
  }
  set net    [$input getNet]
  set driver [[net_driver $net] getInst]
  if {[distance $driver $inst] <= 20.0} {
    return
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  lassign [filler_gap $driver $master] row x fillers
  foreach filler $fillers {
    lappend ::removed_fillers [$filler getName]
    odb::dbInst_destroy $filler
  }
  set buffer [odb::dbInst_create $::block $master eco_buffer_[llength $::added_cells]]
  set buffered [odb::dbNet_create $::block eco_net_[llength $::added_cells]]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  $input disconnect
  $input connect $buffered
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x [[$row getBBox] yMin]
  $buffer setPlacementStatus PLACED
  touch $net
  touch $buffered
  lappend ::added_cells [$buffer getName]
  utl::info ECO 9 "[$buffer getName] by [$driver getName] drives [$inst getName]/$pin, [format %.1f [distance $driver $inst]] um away"
}

# --------------------------------------------------------------------------
# Synchronizers
# --------------------------------------------------------------------------

set pairs {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isSequential] && [regexp {^(.*)\.g_(sync|async)\.(stage_q|release_q)\\\[0\\\](.*)$} $name -> unit kind register suffix]} {
    set second [find_inst "$unit.g_$kind.$register\\\[1\\\]$suffix"]
    lappend pairs [list $unit $kind $inst $second]
  }
}
if {[llength $pairs] != 5} {
  error "eco: [llength $pairs] reset synchronizers found, 5 expected"
}

foreach pair $pairs {
  lassign $pair unit kind first second
  foreach inst [list $first $second [find_inst $unit.u_bypass]] {
    $inst setDoNotTouch 0
  }
}

foreach pair [lsort -index 0 $pairs] {
  lassign $pair unit kind first second
  set bypass    [find_inst $unit.u_bypass]
  set first_qn  [pin_net $first QN]
  set second_qn [pin_net $second QN]
  utl::info ECO 4 "$unit: [$first getName] to [$second getName], [format %.1f [distance $first $second]] um"

  # Between the stages
  set between [cells_between $first $second D]
  rewire $second D $first_qn
  foreach cell $between {
    remove_cell $cell
  }

  if {$kind eq "sync"} {
    # The second stage holds the complement, so its QN is the synchronized
    # reset that the inverter after it gave before.
    set inverter [[net_driver [pin_net $bypass B2]] getInst]
    if {![string match INV* [[$inverter getMaster] getName]] || [pin_net $inverter A] ne $second_qn} {
      error "eco: $unit.u_bypass/B2 is not driven through one inverter from [$second getName]"
    }
    rewire $bypass B2 $second_qn
    if {[llength [net_loads [pin_net $inverter Y]]] == 0} {
      remove_cell $inverter
    }
  } else {
    # The second stage is set by the pin, and its QN, the release, goes to
    # an inverting bypass that takes the pin directly.
    set reset_net [pin_net $second RESETN]
    set tie_net   [pin_net $second SETN]
    rewire $second SETN $reset_net
    rewire $second RESETN $tie_net

    set pin_inverter [find_inst $unit.u_rst_pin_inv]
    set old_master   [[$bypass getMaster] getName]
    set new_master   [string map {AO22x2 AOI22x1 AO22x1 AOI22x1} $old_master]
    $bypass swapMaster [[ord::get_db] findMaster $new_master]
    touch [pin_net $bypass Y]
    utl::info ECO 5 "[$bypass getName] from $old_master to $new_master"
    rewire $bypass A2 [pin_net $pin_inverter A]
    remove_cell $pin_inverter

    set new_name [string map {$_DFF_PN0_ $_DFF_PN1_} [$second getName]]
    utl::info ECO 6 "renamed [$second getName] to $new_name"
    $second rename $new_name
  }

  # Stages on different leaves, or apart, are joined next to the second,
  # since the first stage's inputs come from the pin and the second stage's
  # output is timed to the next edge.
  set second_clock [pin_net $second CLK]
  if {[pin_net $first CLK] ne $second_clock || [distance $first $second] > 5.0} {
    move_next_to $first $second
    rewire $first CLK $second_clock

    # The moved first stage takes the ties and the pin net of the second.
    if {$kind eq "async"} {
      set tie_net [pin_net $second RESETN]
      foreach pin {D SETN} {
        set old_tie [pin_net $first $pin]
        rewire $first $pin $tie_net
        if {[llength [net_loads $old_tie]] == 0} {
          remove_cell [[net_driver $old_tie] getInst]
        }
      }
      rewire $first RESETN [pin_net $second SETN]
    }
    foreach pin {D SI} {
      buffer_far_input $first $pin
    }

    # A hold buffer on the scan link between the stages was there for the
    # skew between their leaves.
    if {[$second findITerm SI] ne "NULL" && ![catch {cells_between $first $second SI} links]} {
      if {[llength $links] > 0} {
        rewire $second SI $first_qn
        foreach cell $links {
          remove_cell $cell
        }
      }
    }
  }

  foreach inst [list $first $second] {
    $inst setDoNotTouch 1
  }
}

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Routing of the touched nets
# --------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
set reroute {}
foreach name [lsort [dict keys $touched_nets]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend reroute $name
}
utl::info ECO 7 "[llength $reroute] nets to route: [join $reroute { }]"

global_route -start_incremental
global_route -end_incremental
set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt
set drc [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $drc]]
close $drc
if {$markers > 0} {
  error "eco: $markers router violations after the ECO route"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# --------------------------------------------------------------------------
# Record and results
# --------------------------------------------------------------------------

set record [open $::env(REPORTS_DIR)/eco_changes.txt w]
puts $record "cells added     [llength $added_cells]: [join $added_cells { }]"
puts $record "cells removed   [llength $removed_cells]: [join $removed_cells { }]"
puts $record "fillers removed [llength $removed_fillers]: [join $removed_fillers { }]"
puts $record "cells moved     [llength $moved_cells]: [join $moved_cells { }]"
puts $record "nets routed     [llength $reroute]: [join $reroute { }]"
close $record

write_db $::env(RESULTS_DIR)/6_1_fill.odb
utl::info ECO 8 "done"
