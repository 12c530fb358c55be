# ===========================================================================
# clock_balance.tcl
# Leaf delays that even out gated and free branches
# ===========================================================================

# The builder balances the branches behind clock gates by its own delay
# model, and the timer then found the deepest gated leaves up to 45 ps later
# than the earliest free ones. Early leaves get a chain of small buffers
# ahead of their input until every leaf lies within the window below the
# latest. Taking levels out below the gates instead made the gates slower.
set balance_window 30.0
set balance_buffer BUFx2_ASAP7_75t_L

# Latest register arrival behind each leaf driver of a clock, in ps
proc leaf_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set leaf [get_full_name [get_cells -of_objects $driver]]
    set late [get_property $pin arrival_max_rise]
    if {![dict exists $arrivals $leaf] || $late > [dict get $arrivals $leaf]} {
      dict set arrivals $leaf $late
    }
  }
  return $arrivals
}

proc arrival_spread {arrivals} {
  set values [lsort -real [dict values $arrivals]]
  return [list [lindex $values 0] [lindex $values end]]
}

set block [ord::get_db_block]
set balance_count 0

# A BUFx8 that drove one leaf 75 um away gave 32 ps on the estimate and
# 50.6 ps on the extracted route, which took a 34 um detour on M7. Drivers
# of long nets, and of pins whose estimated edge is over 38 ps, go one size
# up first.
set sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set long_net [expr {70.0 * [$block getDbUnitsPerMicron]}]
estimate_parasitics -placement
set upsized {}
foreach item [clock_network] {
  set net [lindex $item 0]
  set driver ""
  set slow 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin slew_max] > 38.0} {
        set slow 1
      }
    }
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $long_net} {
    set slow 1
  }
  if {!$slow || $driver eq ""} {
    continue
  }
  set index [lsearch -exact $sizes [[$driver getMaster] getName]]
  if {$index >= 0 && $index < [llength $sizes] - 1} {
    $driver swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]]
    lappend upsized [$driver getName]
  }
}
utl::info FLW 879 "[llength $upsized] clock buffers one size up for slow edges"

foreach clock {clk_core} {
  estimate_parasitics -placement
  set arrivals [leaf_arrivals $clock]
  lassign [arrival_spread $arrivals] earliest latest
  utl::info FLW 880 [format "%s leaves from %.1f to %.1f ps before balancing" $clock $earliest $latest]

  set floor [expr {$latest - $balance_window}]

  # early leaves: buffers ahead of the leaf input, one round at a time
  for {set round 0} {$round < 4} {incr round} {
    set added 0
    dict for {leaf late} $arrivals {
      if {$late >= $floor} {
        continue
      }
      set inst [$block findInst $leaf]
      set input [passed_input $inst]
      set steps [expr {max(1, int(($floor - $late) / 14.0))}]
      lassign [$inst getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      for {set step 0} {$step < $steps} {incr step} {
        set buffer [insert_buffer -load_pins [list "$leaf/[[$input getMTerm] getName]"] \
          -buffer_cell $balance_buffer -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name clock_balance -net_name clock_balance]
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    incr balance_count $added
    estimate_parasitics -placement
    set arrivals [leaf_arrivals $clock]
    lassign [arrival_spread $arrivals] earliest latest
  }
  utl::info FLW 881 [format "%s leaves from %.1f to %.1f ps after %d balance buffers" \
    $clock $earliest $latest $balance_count]
}
