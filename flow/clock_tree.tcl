# ===========================================================================
# clock_tree.tcl
# One balanced tree per clock, memories hung on it
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/query.tcl
source $flow_dir/clock_query.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

source $flow_dir/synchronizers.tcl
hold_synchronizers $block 0

# ---------------------------------------------------------------------------
# Regions
# ---------------------------------------------------------------------------

# The regions have done their work once the cells are placed. Legalization
# would push every clock and repair buffer of no group out of them, so they
# end here.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# ---------------------------------------------------------------------------
# Memories off the tree
# ---------------------------------------------------------------------------

# The tree builder gives memories short branches of their own, which clocked
# them ahead of the registers. Their clock pins leave the tree here and get
# buffers of their own on it below. Each memory clock has a gate of its own
# that drives nothing else, so the gate's clock input leaves the tree and the
# gate goes beside the memory's clock pin. A 25 fF clock pin takes the
# strongest gate to stay within 50 ps.
#
# The gate takes the first free sites beside the memory's halo in the pin's
# row, or in the nearest row with room, and is held there, so that
# legalization moves logic cells out of its way. Left free on the site of
# the halo's end cap, the write gate of descriptor memory 0 shared a 3.3 um
# row segment with the read gate, and legalization put it 23 um away, 24 um
# of wire from its pin (50.6 ps at SS).
set memory_gate [$db findMaster ICGx8DC_ASAP7_75t_L]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [$memory_gate getHeight]
set core_area [$block getCoreArea]
set held_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend held_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc gate_site_free {x y width height} {
  foreach box $::memory_gate_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      return 0
    }
  }
  return 1
}

# The row under a site, as {orientation origin_x}
proc row_at {x y width} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
      lassign [$row getOrigin] origin_x origin_y
      return [list [$row getOrient] $origin_x]
    }
  }
  return ""
}

# Sites from the halo outward in the pin's row and the rows around it
proc gate_site {start_x direction pin_y width} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site $::memory_site_width
  set height $::memory_row_height
  set row_y [expr {$pin_y - ($pin_y - [$core yMin]) % $height}]
  for {set offset 0} {$offset <= 40} {incr offset} {
    foreach sign {1 -1} {
      if {$offset == 0 && $sign < 0} {
        continue
      }
      set y [expr {$row_y + $sign * $offset * $height}]
      if {$y < [$core yMin] || $y + $height > [$core yMax]} {
        continue
      }
      for {set step 0} {$step < 60} {incr step} {
        if {$direction > 0} {
          set x [expr {$start_x + $step * $site}]
        } else {
          set x [expr {$start_x - $width - $step * $site}]
        }
        if {$x < [$core xMin] || $x + $width > [$core xMax]} {
          break
        }
        set row [row_at $x $y $width]
        if {$row eq ""} {
          continue
        }
        set origin [lindex $row 1]
        if {$direction > 0} {
          set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        } else {
          set x [expr {$origin + (($x - $origin) / $site) * $site}]
        }
        if {[row_at $x $y $width] eq ""} {
          continue
        }
        if {[gate_site_free $x $y $width $height]} {
          return [list $x $y [lindex $row 0]]
        }
      }
    }
  }
  return ""
}

set ::memory_site_width $site_width
set ::memory_row_height $row_height
set detached {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set clock [source_port $iterm]
    if {$clock eq ""} {
      utl::error FLW 871 "[plain_name $inst]/[[$iterm getMTerm] getName] has no clock port"
    }
    set gate ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set gate [$candidate getInst]
      }
    }
    if {$gate eq "" || ![is_gate $gate] || [llength [[$iterm getNet] getITerms]] != 2} {
      utl::error FLW 875 "[plain_name $inst]/[[$iterm getMTerm] getName] is not driven by a gate of its own"
    }
    $gate swapMaster $memory_gate
    lassign [$iterm getAvgXY] found pin_x pin_y
    set outline [$inst getBBox]
    set halo [expr {round(1.08 * [$block getDbUnitsPerMicron])}]
    set width [$memory_gate getWidth]
    if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
      set edge [expr {[$outline xMin] - $halo}]
      set direction -1
    } else {
      set edge [expr {[$outline xMax] + $halo}]
      set direction 1
    }
    set edge [expr {[$core_area xMin] + (($edge - [$core_area xMin] + ($direction > 0 ? $site_width - 1 : 0)) / $site_width) * $site_width}]
    set ::memory_gate_boxes $held_boxes
    set place [gate_site $edge $direction $pin_y $width]
    if {$place eq ""} {
      utl::error FLW 924 "no free sites for the gate of [plain_name $inst]/[[$iterm getMTerm] getName]"
    }
    lassign $place gate_x gate_y orientation
    $gate setOrient $orientation
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus FIRM
    lappend held_boxes [list $gate_x $gate_y [expr {$gate_x + $width}] [expr {$gate_y + $row_height}]]
    utl::info FLW 925 [format "%s gate at %.2f %.2f, %.2f um from its pin" [plain_name $gate] \
      [expr {$gate_x / 1000.0}] [expr {$gate_y / 1000.0}] \
      [expr {(abs($gate_x + ($direction > 0 ? 0 : $width) - $pin_x) + abs($gate_y - $pin_y)) / 1000.0}]]
    set gate_clock [$gate findITerm CLK]
    lappend detached [list $gate_clock $clock]
    $gate_clock disconnect
  }
}

# ---------------------------------------------------------------------------
# Tree
# ---------------------------------------------------------------------------

# The platform prices clock wire at 51 ohm/um, nearly three times M5's.
set_wire_rc -clock -layer M5

# The skew bound keeps the builder from spending skew on data paths, and
# leaves 15 ps of the 60 ps budget to routing. The smaller buffers left
# 60 to 70 ps edges on the upper levels, and the builder aims at the SDC's
# 50 ps on inner nets, so the tree is built to 38 ps. The SDC is read
# again after the tree.
set_max_transition -clock_path 38 [all_clocks]
clock_tree_synthesis \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -root_buf BUFx4_ASAP7_75t_L \
  -max_skew 45 \
  -max_slew 36 \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40

# Each port drives its root buffer against an outside load of 10 fF, so the
# root buffer stands at the pin, where the wire between them is shortest.
foreach port {clk_core clk_fabric} {
  set bterm [$block findBTerm $port]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  foreach iterm [[$bterm getNet] getITerms] {
    set root [$iterm getInst]
    $root setLocation [$box xMin] [expr {[$core yMax] - [[$root getMaster] getHeight]}]
    $root setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------------------
# Fabric tree latency
# ---------------------------------------------------------------------------

# The scan inputs are budgeted from the mean arrival of both clocks, and
# shift checks hold against each. With the fabric tree 165 ps shorter than
# the core tree, the scan inputs into core chains missed hold by 78 ps.
# Buffers at the fabric root bring its mean arrival up to the core's at the
# slow corner. Functional timing does not see the shift, because each
# clock's port budgets count from its own mean.
set ::clock_tree_built 1
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
estimate_parasitics -placement
set core_mean [mean_clock_arrival clk_core slow]
set fabric_root [[lindex [[[$block findBTerm clk_fabric] getNet] getITerms] 0] getInst]
set root_net [[$fabric_root findITerm Y] getNet]
set root_place [lmap value [$fabric_root getLocation] {expr {$value / double([$block getDbUnitsPerMicron])}}]
set gap [expr {$core_mean - [mean_clock_arrival clk_fabric slow]}]

# One buffer at a time, until the next would overshoot by more than it
# leaves short.
set delays {}
while {[llength $delays] < 24} {
  lappend delays [insert_buffer -net [$root_net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -location $root_place -buffer_name clock_fabric_delay -net_name clock_fabric_delay]
  estimate_parasitics -placement
  set left [expr {$core_mean - [mean_clock_arrival clk_fabric slow]}]
  if {$left < ($gap - $left) / [llength $delays] / 2} {
    break
  }
}
set_dont_touch $delays
utl::info FLW 874 [format "fabric tree delayed by %d buffers, %.1f ps from the core tree's mean" \
  [llength $delays] $left]

# ---------------------------------------------------------------------------
# Memories back on the tree
# ---------------------------------------------------------------------------

# Each memory clock gate hangs on the input net of the nearest ungated leaf
# buffer of its clock, through a chain of strong buffers from that leaf to
# the gate, at most 20 um apart. The gate's 5.7 fF clock pin on a tree net
# took its slew over 50 ps, so every gate has at least one buffer ahead of it.
set leaves [leaf_buffers]
set step_length [expr {20.0 * [$block getDbUnitsPerMicron]}]
set memory_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set count 0
set memory_taps {}
foreach item $detached {
  lassign $item iterm clock
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  set distance 0
  foreach leaf [dict get $leaves $clock] {
    lassign [$leaf getLocation] x y
    set d [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $d < $distance} {
      set nearest $leaf
      set distance $d
    }
  }
  lassign [$nearest getLocation] leaf_x leaf_y
  set steps [expr {max(1, int(ceil($distance / $step_length)))}]
  set net [[passed_input $nearest] getNet]
  lappend memory_taps $net
  for {set step 0} {$step < $steps} {incr step} {
    set name "clock_memory_$count"
    set buffer [odb::dbInst_create $block $memory_buffer $name]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    set share [expr {($step + 0.5) / $steps}]
    $buffer setLocation [expr {round($leaf_x + ($pin_x - $leaf_x) * $share)}] \
                        [expr {round($leaf_y + ($pin_y - $leaf_y) * $share)}]
    $buffer setPlacementStatus PLACED
    incr count
  }
  $iterm connect $net
}
global_connect
utl::info FLW 872 "[llength $detached] memory clock gates hung on the tree with $count buffers"

# A tree buffer that takes memory buffers beside its leaves drove their
# inputs at up to 51 ps, so it is made the strongest size.
set strongest [$db findMaster BUFx16f_ASAP7_75t_L]
set upsized 0
foreach net [lsort -unique $memory_taps] {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^BUFx(8|12f)_} [[$inst getMaster] getName]]} {
      $inst swapMaster $strongest
      incr upsized
    }
  }
}
utl::info FLW 886 "$upsized tree buffers ahead of memory buffers made BUFx16f"

# The memories' buffers leave some leaf inputs slower than the tree's own.
repair_clock_tree -max_slew 36 -max_skew 45

# Last, once no other step moves a clock pin
set moved [share_synchronizer_leaves $block]
utl::info FLW 876 "$moved synchronizer first stages moved to their second stage's leaf"

# A leaf whose only register moved away drives nothing, and goes.
set emptied 0
foreach item [clock_network] {
  set net [lindex $item 0]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} {
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr emptied
}
utl::info FLW 889 "$emptied emptied leaf buffers removed"

# ---------------------------------------------------------------------------
# Leaf balance
# ---------------------------------------------------------------------------

source $flow_dir/clock_balance.tcl

# ---------------------------------------------------------------------------
# Trunk layers
# ---------------------------------------------------------------------------

source $flow_dir/clock_layers.tcl
