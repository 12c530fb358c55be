# ===========================================================================
# clock_balance.tcl
# Leaf delays that even out gated and free branches
# ===========================================================================

# The builder balances the branches behind clock gates by its own delay
# model, and the timer then found the deepest gated leaves up to 45 ps later
# than the earliest free ones. Early leaves get a chain of small buffers
# ahead of their input until every leaf lies within the window below the
# latest. Taking levels out below the gates instead made the gates slower.
# At 666 ps a window of 30 ps left 48.6 ps of skew over all sinks at SS on
# the sign-off parasitics, over the 45 ps goal, so the window is 24 ps.
set balance_window 24.0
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

proc driver_of_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A BUFx8 that drove one leaf 75 um away gave 32 ps on the estimate and
# 50.6 ps on the extracted route, which took a 34 um detour on M7. Drivers
# of long nets, and of pins whose estimated edge is over 38 ps, go one size
# up first. A BUFx16f behind a channel 1 queue gate drove leaves 20 to 60 um
# apart, two of them in the bank band, over 156 um of wire at 67 ps on the
# route, so the largest buffer goes up to a BUFx24.
set sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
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

# That net still gave 57 to 61 ps at its two far leaves, 50 and 60 um from
# the driver. Where the first buffer behind a clock gate drives loads more
# than 70 um apart, the loads part at the widest gap between them, and the
# part farther from the gate gets a twin of that buffer on the gate's
# output, so every leaf keeps its depth. The twin stands halfway between the
# gate and its loads, and the gate takes the memories' ICGx8DC to drive
# both. A twin among the far loads, behind an ICGx4, took its input to
# 73 ps.
set split 0
foreach item [clock_network] {
  lassign $item net clock gated
  set driver [driver_of_net $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set input_net [[passed_input $driver] getNet]
  set gate [driver_of_net $input_net]
  if {$gate eq "" || ![is_gate $gate] || [llength [$input_net getITerms]] != 2} {
    continue
  }
  set loads {}
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  if {[llength $loads] < 2 || [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] <= $long_net} {
    continue
  }
  # The loads part at the widest gap along the longer side of their box.
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set cut 1
  set widest 0
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set parts [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
  lassign [$gate getLocation] gx gy
  set distances {}
  foreach part $parts {
    set cx [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / double([llength $part])}]
    set cy [expr {[tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / double([llength $part])}]
    lappend distances [expr {abs($cx - $gx) + abs($cy - $gy)}]
  }
  set far [lindex $parts [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]]
  set twin [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_far"]
  set twin_net [odb::dbNet_create $block "[$net getName]_far"]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $input_net
  [$twin findITerm Y] connect $twin_net
  set x 0
  set y 0
  foreach load $far {
    lassign $load iterm lx ly
    $iterm disconnect
    $iterm connect $twin_net
    set x [expr {$x + $lx}]
    set y [expr {$y + $ly}]
  }
  $twin setLocation [expr {round(($gx + $x / [llength $far]) / 2)}] [expr {round(($gy + $y / [llength $far]) / 2)}]
  $twin setPlacementStatus PLACED
  $gate swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
  incr split
}
global_connect
utl::info FLW 893 "$split gated fan-out nets split into a near and a far half"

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

# ---------------------------------------------------------------------------
# Memory taps
# ---------------------------------------------------------------------------

# A memory clock passes its own buffers and gate on top of the leaf that it
# hangs on. Bank clocks came up to 18 ps after the latest register, and the
# descriptor write clocks, hung on fabric leaves in the north strip, up to
# 167 ps after. A late memory's chain is built again from a net higher up
# the tree, from that net's pin nearest the memory, so that no trunk gets a
# long branch, and an early one from a net lower down. The target lies
# 16 ps inside the window, because extraction put the memories 8 to 16 ps
# later against the registers than the placement estimate did (bank 10 at
# 3.6 ps past the latest register with a target of 12 ps at 666 ps).
set memory_target 16.0
set ::memory_step [expr {20.0 * [$block getDbUnitsPerMicron]}]
set ::memory_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set ::memory_count 1000

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_late {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [get_property [get_pins $name] arrival_max_rise]
}

proc memory_clock_pins {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk} && [source_port $iterm] eq $clock} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# Gate clock input and the chain buffers ahead of it, head first
proc memory_chain {iterm} {
  set input [[driver_of [$iterm getNet]] findITerm CLK]
  set gate_input $input
  set buffers {}
  while {1} {
    set driver [driver_of [$input getNet]]
    if {$driver eq "" || ![string match clock_memory_* [$driver getName]]} {
      return [list $gate_input $buffers]
    }
    set buffers [linsert $buffers 0 $driver]
    set input [passed_input $driver]
  }
}

# Earliest and latest register arrival of a clock, in ps
proc register_window {clock} {
  set lates {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend lates [get_property $pin arrival_max_rise]
    }
  }
  set lates [lsort -real $lates]
  return [list [lindex $lates 0] [lindex $lates end]]
}

# Pin of a net nearest a point
proc nearest_pin {net x y} {
  set best ""
  set best_distance 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $d < $best_distance} {
      set best $iterm
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

proc rebuild_chain {gate_input buffers net} {
  global memory_buffer memory_step memory_count
  set block [ord::get_db_block]
  set old_nets [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  lassign [$gate_input getAvgXY] found x y
  lassign [nearest_pin $net $x $y] start distance
  lassign [$start getAvgXY] found x0 y0
  set steps [expr {max(1, int(ceil($distance / $memory_step)))}]
  for {set step 0} {$step < $steps} {incr step} {
    set name "clock_memory_$memory_count"
    incr memory_count
    set buffer [odb::dbInst_create $block $memory_buffer $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set share [expr {($step + 0.5) / $steps}]
    $buffer setLocation [expr {round($x0 + ($x - $x0) * $share)}] [expr {round($y0 + ($y - $y0) * $share)}]
    $buffer setPlacementStatus PLACED
  }
  $gate_input disconnect
  $gate_input connect $net
  foreach old $old_nets {
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  return $steps
}

# Nets from a chain's tap up to the root, through buffers only
proc tap_ancestors {net} {
  set nets {}
  while {$net ne ""} {
    lappend nets $net
    set parent [driver_of $net]
    set net [expr {$parent ne "" && [string match BUF* [[$parent getMaster] getName]] ? [[passed_input $parent] getNet] : ""}]
  }
  return $nets
}

# Each late memory steps one net up per round, and each early one a net
# down, never onto a net that it had before. The registers' window is
# measured again every round, since the chains load the nets above the
# registers too. Each memory ends on the net that left it least outside
# the window, and of those the one nearest the target.
foreach clock {clk_core clk_fabric} {
  set pins [memory_clock_pins $clock]
  set state [dict create]
  foreach iterm $pins {
    lassign [memory_chain $iterm] gate_input buffers
    dict set state $iterm [list [tap_ancestors [[passed_input [lindex $buffers 0]] getNet]] 0 0 {1e9 1e9} {0}]
  }
  set rebuilt 0
  for {set round 0} {$round < 8} {incr round} {
    estimate_parasitics -placement
    lassign [register_window $clock] low high
    set goal [expr {$high - $memory_target}]
    set plans {}
    foreach iterm $pins {
      lassign [dict get $state $iterm] nets index best best_score tried
      set late [pin_late $iterm]
      set score [list [expr {max(0.0, $late - $high, $low - $late)}] [expr {abs($late - $goal)}]]
      if {[lindex $score 0] < [lindex $best_score 0] ||
          ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
        set best $index
        set best_score $score
      }
      set next $index
      if {$late > $high - $memory_target / 2} {
        incr next
      } elseif {$late < $low + 2.0} {
        incr next -1
      }
      if {$next != $index && $next >= 0 && $next < [llength $nets] && $next ni $tried} {
        lappend tried $next
        lappend plans [list $iterm [lindex $nets $next]]
        set index $next
      }
      dict set state $iterm [list $nets $index $best $best_score $tried]
    }
    if {[llength $plans] == 0} {
      break
    }
    foreach plan $plans {
      lassign $plan iterm net
      rebuild_chain {*}[memory_chain $iterm] $net
    }
    incr rebuilt [llength $plans]
  }

  set plans 0
  foreach iterm $pins {
    lassign [dict get $state $iterm] nets index best
    if {$index != $best} {
      rebuild_chain {*}[memory_chain $iterm] [lindex $nets $best]
      incr plans
    }
  }
  incr rebuilt $plans
  estimate_parasitics -placement
  lassign [register_window $clock] low high
  foreach iterm $pins {
    lassign [memory_chain $iterm] gate_input buffers
    set tap [[passed_input [lindex $buffers 0]] getNet]
    utl::info FLW 892 [format "%s %.1f ps, %d buffers from %s" \
      [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] [pin_late $iterm] [llength $buffers] [$tap getName]]
  }
  set lates [lsort -real [lmap iterm $pins {pin_late $iterm}]]
  utl::info FLW 890 [format "%s memory clocks from %.1f to %.1f ps after %d chains built again, registers from %.1f to %.1f ps" \
    $clock [lindex $lates 0] [lindex $lates end] $rebuilt $low $high]
}
