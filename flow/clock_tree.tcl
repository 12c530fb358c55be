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
set memory_gate [$db findMaster ICGx8DC_ASAP7_75t_L]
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
    if {$pin_x - [$outline xMin] < [$outline xMax] - $pin_x} {
      set gate_x [expr {[$outline xMin] - $halo - [$memory_gate getWidth]}]
    } else {
      set gate_x [expr {[$outline xMax] + $halo}]
    }
    set row_height [$memory_gate getHeight]
    set core_y [[$block getCoreArea] yMin]
    $gate setLocation $gate_x [expr {$pin_y - ($pin_y - $core_y) % $row_height}]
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
