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
set clock_pull_distance [expr {25.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set clock_pulled {}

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
if {[llength $clock_resized] || [llength $clock_pulled]} {
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}
utl::info FLW 898 "[llength $clock_resized] clock drivers sized and [llength $clock_pulled] tree buffers moved on the global-route estimate"
