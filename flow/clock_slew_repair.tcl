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
set clock_slew_limit 50.0
set clock_sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_resized {}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  set drivers {}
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
    if {$index < 0 || $index == [llength $clock_sizes] - 1} {
      utl::warn FLW 897 [format "%s reads %.1f ps and its driver %s is not sized here" \
        [$net getName] $worst [[$driver getMaster] getName]]
      continue
    }
    lappend drivers [list $driver [lindex $clock_sizes [expr {$index + 1}]] [$net getName] $worst]
  }
  if {[llength $drivers] == 0} {
    break
  }

  global_route -start_incremental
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
if {[llength $clock_resized]} {
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}
utl::info FLW 898 "[llength $clock_resized] clock drivers sized on the global-route estimate"
