# ==========================================================================
# frame.tcl
# Spare query, routing and report of a metal-only change
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_DB) $::env(ECO_SDC)
source $::env(ECO_FLOW)/query.tcl
source [file join [file dirname [file normalize [info script]]] query.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set touched_nets [dict create]
set used_spares  {}

# Output reach at SS within the slew limit, in um (specification, section
# 11.2). A register's output already drives its own loads: an SDFHx1 with
# two loads reached 90.7 ps at 13.9 um of new wire.
set reach {
  BUFx12f 100.0  BUFx4f 90.0  BUFx6f 90.0  BUFx8 90.0  BUFx5 70.0
  BUFx4 60.0  BUFx3 50.0  BUFx2 40.0  INVx2 55.0  INVx3 60.0
  INVx4 60.0  INVx5 60.0  OR2x2 35.0  OR2x4 50.0  OR2x6 60.0  NAND2x1 26.0
  NOR2x1 28.0  AOI22x1 24.0  OAI22x1 22.0
}
set register_reach 12.0

# --------------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------------

# A spare is free while its output drives nothing.
set spares {}
foreach inst [$block getInsts] {
  set property [odb::dbStringProperty_find $inst spare_region]
  if {$property eq "NULL"} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output ne "" && [$output getNet] eq "NULL"} {
    lappend spares [list $inst [$property getValue]]
  }
}
set spares_at_start $spares
utl::info ECO 10 "[llength $spares] free spare cells"

proc spare_kind {inst} {
  return [lindex [split [[$inst getMaster] getName] _] 0]
}

# Nearest free spare of a kind within a distance of a point
proc nearest_spare {kinds point limit} {
  set best ""
  set best_distance $limit
  foreach item $::spares {
    set inst [lindex $item 0]
    if {[spare_kind $inst] ni $kinds} {
      continue
    }
    set d [distance $point [location $inst]]
    if {$d <= $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  return $best
}

proc touch {net} {
  dict set ::touched_nets [$net getName] 1
}

proc connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# Takes a spare: its inputs leave the tie net.
proc take_spare {inst purpose} {
  set index [lsearch -exact -index 0 $::spares $inst]
  if {$index < 0} {
    error "eco: [$inst getName] is not a free spare"
  }
  set region [lindex $::spares $index 1]
  set ::spares [lreplace $::spares $index $index]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set tie [$iterm getNet]
      touch $tie
      $tie setDoNotTouch 0
      $iterm disconnect
      $tie setDoNotTouch 1
    }
  }
  lappend ::used_spares [list [$inst getName] [[$inst getMaster] getName] $region $purpose]
  utl::info ECO 11 "[$inst getName] ($region): $purpose"
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  touch $net
  return $net
}

proc need {inst kind point} {
  if {$inst eq ""} {
    utl::error ECO 12 "no free $kind spare within reach of ([join $point {, }])"
  }
  return $inst
}

# Free spare buffers from a net to a point, each within the reach of the
# one before, as {source hops}. The chain starts at the net's driver or at
# a buffer that already carries the net, whichever needs fewer hops.
proc buffer_chain {net target} {
  set sources [list $net]
  for {set i 0} {$i < [llength $sources]} {incr i} {
    foreach iterm [[lindex $sources $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst] && ![string match eco_* [[[$inst findITerm Y] getNet] getName]]} {
        lappend sources [[$inst findITerm Y] getNet]
      }
    }
  }
  set best ""
  foreach source $sources {
    set driver [[net_driver $source] getInst]
    set point [location $driver]
    set limit [driver_reach $driver]
    set hops {}
    set failed 0
    set held $::spares
    while {[distance $point $target] > $limit && [llength $hops] < 8} {
      set next ""
      set next_left 1e9
      foreach item $::spares {
        set inst [lindex $item 0]
        if {[spare_kind $inst] ni {BUFx4f BUFx12f}} {
          continue
        }
        set place [location $inst]
        set left [distance $place $target]
        if {[distance $point $place] <= $limit && $left < $next_left} {
          set next $inst
          set next_left $left
        }
      }
      # The first repeater may stand on the far side of a weak source.
      if {$next eq "" || ([llength $hops] > 0 && $next_left >= [distance $point $target])} {
        set failed 1
        break
      }
      lappend hops $next
      set ::spares [lsearch -all -inline -not -exact -index 0 $::spares $next]
      set point [location $next]
      set limit [driver_reach $next]
    }
    set ::spares $held
    if {!$failed && [distance $point $target] <= $limit} {
      if {$best eq "" || [llength $hops] < [llength [lindex $best 1]]} {
        set best [list $source $hops]
      }
    }
  }
  return $best
}

# Takes the buffers of a chain and wires them, and returns the net at its
# end.
proc take_chain {chain prefix purpose} {
  lassign $chain net hops
  set step 0
  foreach hop $hops {
    take_spare $hop "$purpose, repeater $step"
    connect [$hop findITerm A] $net
    set net [new_net ${prefix}_$step]
    connect [$hop findITerm Y] $net
    $hop setDoNotTouch 1
    incr step
  }
  return $net
}

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# --------------------------------------------------------------------------
# End of a change
# --------------------------------------------------------------------------

# Routes the touched nets again, holds the router to no violation, writes
# the spare report and the database.
proc finish_change {title} {
  global block touched_nets used_spares spares
  set reroute {}
  foreach name [lsort [dict keys $touched_nets]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend reroute $name
  }
  utl::info ECO 19 "[llength $reroute] nets to route: [join $reroute { }]"

  global_route -end_incremental
  set_propagated_clock [all_clocks]
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt

  set drc [open $::env(REPORTS_DIR)/eco_route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $drc]]
  close $drc
  if {$violations > 0} {
    utl::error ECO 20 "$violations routing violations after the change"
  }

  write_spare_report $title [llength $reroute]

  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  utl::info ECO 21 "$title done: [llength $used_spares] spares used, [llength $spares] left"
}

# Spares used by the change and free spares left in each region
proc write_spare_report {title rerouted} {
  global used_spares spares
  set report [open $::env(REPORTS_DIR)/eco_spares.rpt w]
  puts $report "Spare cells used by $title"
  puts $report ""
  foreach item $used_spares {
    puts $report [format "%-40s %-22s %-10s %s" {*}$item]
  }
  puts $report ""
  puts $report "Free spare cells left, by region"
  puts $report ""
  set left [dict create]
  foreach item $spares {
    lassign $item inst region
    dict incr left "$region [spare_kind $inst]"
  }
  foreach key [lsort [dict keys $left]] {
    puts $report [format "%-12s %-10s %4d" {*}$key [dict get $left $key]]
  }
  puts $report ""
  puts $report "nets routed again: $rerouted"
  close $report
}
