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

# A net whose driver is already the largest buffer gets a BUFx12f among its
# loads farther than 25 um from the driver. On the 666 ps layout a BUFx24
# leaf driver reached two tree buffers 41 and 54 um away through M6 and M7,
# which read 52 ps on the extraction and 45 ps on the estimate.
set clock_split_distance [expr {25.0 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set clock_split_buffer BUFx12f_ASAP7_75t_L
set clock_split {}

for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -global_routing
  set drivers {}
  set splits {}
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
        if {[$iterm isOutputSignal]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $clock_split_distance} {
          lappend far $iterm
        }
      }
      if {[llength $far] > 0 && [llength $far] < [llength [$net getITerms]] - 1} {
        lappend splits [list $net $far $worst]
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
  if {[llength $drivers] == 0 && [llength $splits] == 0} {
    break
  }

  global_route -start_incremental
  foreach item $splits {
    lassign $item net far worst
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    set pins {}
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]
    set name "clock_split_[llength $clock_split]"
    insert_buffer -load_pins $pins -buffer_cell $clock_split_buffer -location [list $x $y] \
      -buffer_name $name -net_name ${name}_net
    set split_net [[ord::get_db_block] findNet ${name}_net]
    if {$split_net ne "NULL"} {
      $split_net setSigType CLOCK
      set_net_routing -layers M6-M7 [get_nets ${name}_net]
    }
    utl::info FLW 899 [format "%s at %.1f ps: %d loads beyond 25 um behind %s" \
      [$net getName] $worst [llength $far] $name]
    lappend clock_split $name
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
if {[llength $clock_resized] || [llength $clock_split]} {
  estimate_parasitics -global_routing
  write_guides $::env(RESULTS_DIR)/route.guide
}
utl::info FLW 898 "[llength $clock_resized] clock drivers sized and [llength $clock_split] nets split on the global-route estimate"
