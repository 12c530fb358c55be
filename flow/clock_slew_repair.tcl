# ===========================================================================
# clock_slew_repair.tcl
# Clock drivers sized on the global-route estimate
# ===========================================================================

# The tree is sized on the placement estimate before the memory chains are
# hung on it. On release 2.0 that left clknet_7_8_0_clk_core with two chain
# heads and a leaf driver 24 um from its BUFx12f, and the far loads read
# 50.05 ps at SS on the sign-off extraction, over the 50 ps limit. The
# global-route estimate read 55.1 ps there, and 4 to 5 ps above the
# extraction at each of the next worst pins, so a clock net whose loads read
# over the limit on this estimate gets its driver one size up, to BUFx24 at
# most. Nets driven by a port keep the assumed pin driver.
# On the 666 ps layout two pins under clkbuf_7 drivers read 52.4 and 52.1 ps
# on the sign-off extraction after the estimate had put them under 50 ps,
# so the step sizes at 45 ps on the estimate.
set clock_slew_limit 45.0
set clock_sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_resized {}

# A net whose driver is already the largest buffer has its far tree buffers
# moved toward the driver, to 25 um at most; the loop then sizes them for
# their own longer nets. On the 666 ps layout a BUFx24 leaf driver beside
# three clock gates reached two tree buffers 41 and 54 um away through M6
# and M7, which read 52 ps on the extraction and 45 ps on the estimate. A
# buffer among the far loads mended the slew but put 20 ps on their
# branches and took the skew over all sinks to 68 ps, and a rule of twice
# the width and spacing read 77 ps after a detour.
set ::clock_pull_distance [expr {25.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set clock_pull_distance $::clock_pull_distance
set clock_pulled {}

# A far buffer that a memory separates from its driver cannot always be
# pulled: on the first 3.1 layout, legalization put a level-8 buffer back
# 36 um from its BUFx24 driver, beyond bank 8 and descriptor memory 2, whose
# pin wires fill M6 there, and the global router took its branch 150 um
# around the memory band (74.6 ps at SS). A buffer that a pull left far is
# moved in the next round to the nearest ungated net of the same clock
# whose driver is at least 5 um nearer to it and whose arrival is within
# 5 ps of the old driver's, so that its branch keeps its arrival.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/query.tcl
source $flow_dir/clock_query.tcl
set clock_moved {}
set ::clock_arrival_window 5.0

proc output_arrival {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  return ""
}

# Nearest ungated net of the clock that serves the load instead
proc nearer_parent {net load} {
  set clock ""
  set candidates {}
  foreach item [clock_network] {
    lassign $item other other_clock gated
    if {$other eq $net} {
      if {$gated} {
        return ""
      }
      set clock $other_clock
    }
    if {!$gated} {
      lappend candidates [list $other $other_clock]
    }
  }
  set driver [lindex [driver_inst $net] 0]
  set target [output_arrival $driver]
  if {$clock eq "" || $target eq ""} {
    return ""
  }
  lassign [$load getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  set best ""
  set best_distance [expr {abs($driver_x - $x) + abs($driver_y - $y) - $::clock_pull_distance / 5}]
  foreach item $candidates {
    lassign $item other other_clock
    set other_driver [lindex [driver_inst $other] 0]
    if {$other_clock ne $clock || $other_driver eq "" || $other_driver eq $load ||
        ![string match BUF* [[$other_driver getMaster] getName]]} {
      continue
    }
    lassign [$other_driver getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance >= $best_distance} {
      continue
    }
    set arrival [output_arrival $other_driver]
    if {$arrival ne "" && abs($arrival - $target) <= $::clock_arrival_window} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst]]
    }
  }
  return ""
}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  set drivers {}
  set pulls {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
    if {$driver eq "" || $worst <= $clock_slew_limit} {
      continue
    }
    set index [lsearch -exact $clock_sizes [[$driver getMaster] getName]]
    if {$index == [llength $clock_sizes] - 1} {
      lassign [$driver getLocation] driver_x driver_y
      set far {}
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match BUF* [[$load getMaster] getName]]} {
          continue
        }
        lassign [$load getLocation] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > $clock_pull_distance} {
          lappend far [list $load $x $y $distance]
        }
      }
      if {[llength $far] > 0} {
        lappend pulls [list $net $driver_x $driver_y $far $worst]
        continue
      }
    }
    if {$index < 0 || $index == [llength $clock_sizes] - 1} {
      utl::warn FLW 897 [format "%s reads %.1f ps and its driver %s is not sized here" \
        [$net getName] $worst [[$driver getMaster] getName]]
      continue
    }
    lappend drivers [list $driver [lindex $clock_sizes [expr {$index + 1}]] [$net getName] $worst]
  }
  if {[llength $drivers] == 0 && [llength $pulls] == 0} {
    break
  }

  global_route -start_incremental
  foreach item $pulls {
    lassign $item net driver_x driver_y far worst
    foreach entry $far {
      lassign $entry load x y distance
      set parent ""
      if {[lsearch -exact $clock_pulled [$load getName]] >= 0} {
        set parent [nearer_parent $net $load]
      }
      if {$parent ne ""} {
        foreach iterm [$load getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] eq $net} {
            $iterm disconnect
            $iterm connect $parent
          }
        }
        lappend clock_moved [$load getName]
        utl::info FLW 906 [format "%s at %.1f ps: %s moved to %s" \
          [$net getName] $worst [$load getName] [$parent getName]]
        lassign [$load getLocation] x y
        set new_driver [lindex [driver_inst $parent] 0]
        lassign [$new_driver getLocation] new_x new_y
        utl::info FLW 907 [format "  new driver %s %.1f um away, arrival %.1f ps against %.1f ps" \
          [$new_driver getName] [expr {(abs($new_x - $x) + abs($new_y - $y)) / double([[ord::get_db_block] getDbUnitsPerMicron])}] \
          [output_arrival $new_driver] [output_arrival [lindex [driver_inst $net] 0]]]
        continue
      }
      set share [expr {double($clock_pull_distance) / $distance}]
      $load setLocation [expr {round($driver_x + ($x - $driver_x) * $share)}] \
                        [expr {round($driver_y + ($y - $driver_y) * $share)}]
      lappend clock_pulled [$load getName]
      utl::info FLW 899 [format "%s at %.1f ps: %s moved to 25 um from its driver" \
        [$net getName] $worst [$load getName]]
    }
  }
  foreach item $drivers {
    lassign $item driver master net worst
    utl::info FLW 896 [format "%s at %.1f ps: %s to %s" $net $worst [$driver getName] $master]
    $driver swapMaster [[ord::get_db] findMaster $master]
    lappend clock_resized [$driver getName]
  }
  detailed_placement
  global_route -end_incremental
}

# The guides were written before this hook
if {[llength $clock_resized] || [llength $clock_pulled] || [llength $clock_moved]} {
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}
utl::info FLW 898 "[llength $clock_resized] clock drivers sized, [llength $clock_pulled] tree buffers pulled and\
  [llength $clock_moved] moved to another net on the global-route estimate"
