# ===========================================================================
# clock_routed_slew.tcl
# Clock drivers over the slew bound on the routed extraction
# ===========================================================================

# The clock slew step sizes drivers on the global-route estimate. On the
# first 3.2 layout the router took one gated trunk net 22 um longer than its
# global route, and a BUFx12f that the estimate put at 36.3 ps drove two
# balance buffers 59 and 79 um away at 52.7 ps at SS on the routed
# extraction. A clock net whose loads read over the bound here first gets
# its driver's SLVT twin, which has the same footprint and pins, so no cell
# moves and no wire changes. The bound leaves 4 ps for the sign-off
# extraction, which read 3 ps above this one on that net.
set routed_slew_bound 46.0

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/query.tcl
source $flow_dir/clock_query.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      continue
    }
    foreach key {slew_max_rise slew_max_fall} {
      set value [get_property $pin $key]
      if {$value ne "" && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

set swapped {}
set larger {}
foreach item [clock_network] {
  set net [lindex $item 0]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set worst [clock_net_slew $net]
  if {$worst <= $routed_slew_bound} {
    continue
  }
  set master [[$driver getMaster] getName]
  set twin "[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_}]SL"
  if {$twin ne "${master}SL" && [$db findMaster $twin] ne "NULL"} {
    $driver swapMaster [$db findMaster $twin]
    lappend swapped [$driver getName]
    set now [clock_net_slew $net]
    utl::info FLW 926 [format "%s at %.1f ps: %s %s to %s, now %.1f ps" [$net getName] $worst \
      [$driver getName] $master $twin $now]
    set worst $now
  }
  if {$worst > $routed_slew_bound} {
    lappend larger [list $net $driver $worst]
  }
}
utl::info FLW 927 "[llength $swapped] clock drivers over $routed_slew_bound ps on the routed extraction swapped to SLVT"

# A net still over the bound gets the next larger SLVT buffer, as a change
# of the routed layout: the cell is legalized, the nets of every cell that
# moved lose their wires, and the router routes them again. A gate or a
# BUFx24 stays as it is and is reported.
set sizes {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set resized {}
set kept {}
foreach item $larger {
  lassign $item net driver worst
  set index [lsearch -exact $sizes [[$driver getMaster] getName]]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    lappend kept [$net getName]
    utl::warn FLW 928 [format "%s at %.1f ps: %s %s cannot be sized up here" [$net getName] $worst \
      [$driver getName] [[$driver getMaster] getName]]
    continue
  }
  lappend resized [list $net $driver [lindex $sizes [expr {$index + 1}]] $worst]
}
if {[llength $resized] > 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  foreach item $resized {
    lassign $item net driver size
    $driver swapMaster [$db findMaster $size]
  }
  detailed_placement
  set changed [dict create]
  foreach inst [$block getInsts] {
    set moved [expr {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne [$inst getLocation]}]
    if {!$moved && [lsearch -exact [lmap item $resized {lindex $item 1}] $inst] < 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  foreach item $resized {
    lassign $item net driver size worst
    utl::info FLW 929 [format "%s at %.1f ps: %s to %s, now %.1f ps" [$net getName] $worst [$driver getName] \
      $size [clock_net_slew $net]]
  }
  utl::info FLW 930 "[llength $resized] clock drivers sized up on the routed layout, [dict size $changed] nets routed again"
}
