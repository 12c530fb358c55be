# ===========================================================================
# scan_stitch.tcl
# Scan chains stitched by location within each clock
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/query.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set chain_count 8

# The flow skips its own first placement when every pin is fixed, and the
# chains need locations.
if {[all_pins_placed]} {
  global_placement -skip_io -density [place_density_with_lb_addon]
}

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------

# A synchronizer's first stage travels with the flop it feeds, so no chain
# ends on it and its output reaches no other flop.
proc first_stage {inst} {
  set name [plain_name $inst]
  return [expr {[regexp {(^|\.)meta_q($|\$|\[)} $name] || [regexp {\.stage_q\[0\]} $name]}]
}

set units {}
set followers [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [first_stage $inst]} {
    set follower [net_loads [[$inst findITerm QN] getNet]]
    if {[llength $follower] != 1 || ![string match SDF* [[$follower getMaster] getName]]} {
      utl::error FLW 841 "[plain_name $inst] feeds no scan flop"
    }
    dict set followers $follower $inst
  }
}

foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [dict exists $followers $inst]} {
    continue
  }
  set clock [source_port [$inst findITerm CLK]]
  if {$clock ni {clk_core clk_fabric}} {
    utl::error FLW 842 "[plain_name $inst] is clocked from '$clock'"
  }
  set members [list $inst]
  foreach {follower leader} $followers {
    if {$leader eq $inst} {
      lappend members $follower
    }
  }
  lassign [$inst getLocation] x y
  lappend units [list $clock $x $y $members]
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

# Each clock is walked in bands of 20 rows from south to north, west to
# east and back, the core clock first. Its walk ends in the north strip,
# where most fabric flops are.
set band [expr {round(5.4 * $dbu)}]
set keyed {}
foreach unit $units {
  lassign $unit clock x y
  set row [expr {($clock eq "clk_core" ? 0 : 1000) + $y / $band}]
  set along [expr {$row % 2 ? 10000000 - $x : $x}]
  lappend keyed [list [expr {$row * 10000000.0 + $along}] $unit]
}
set keyed [lsort -real -index 0 $keyed]
set walk [lmap item $keyed {lindex $item 1}]

set total 0
foreach unit $walk {
  incr total [llength [lindex $unit 3]]
}

# Cuts fall between units, as near as they come to equal lengths.
set chains {}
set current {}
set length 0
set done 0
foreach unit $walk {
  set target [expr {double($total) * ([llength $chains] + 1) / $chain_count}]
  set size [llength [lindex $unit 3]]
  if {$length > 0 && [llength $chains] < $chain_count - 1 &&
      abs($done + $size - $target) > abs($done - $target)} {
    lappend chains $current
    set current {}
    set length 0
  }
  lappend current $unit
  incr length $size
  incr done $size
}
lappend chains $current

# ---------------------------------------------------------------------------
# Stitch
# ---------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# The RTL ties the scan outputs low. The tie and any buffers behind it go.
proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    odb::dbNet_destroy $net
    set net "NULL"
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|INV|HB|TIE)} [[$inst getMaster] getName]]} {
      set input [passed_input $inst]
      set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
    }
  }
  return $bterm
}

# The chain file tells a shift test what to expect at each output, and the
# order file where each flop sits.
set summary [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $summary "# A bit reaches scan_out after as many shift clocks as its chain has flops,"
puts $summary "# inverted when that count is odd, because every scan flop passes QN on."
puts $summary "# chain scan_in scan_out flops lockups inverted clocks"
set order [open $::env(RESULTS_DIR)/scan_order.txt w]
puts $order "# chain position instance cell clock, position 0 next to scan_in"
set lockups 0
for {set i 0} {$i < [llength $chains]} {incr i} {
  set previous [port_net $block "scan_in\[$i\]"]
  set previous_clock ""
  set position 0
  set flops 0
  set clocks {}
  foreach unit [lindex $chains $i] {
    lassign $unit clock x y members

    # A lockup latch on the leaving clock holds its last bit for half a
    # cycle, so skew between the two trees can't lose it.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set flavor [lindex [split [[[lindex $members 0] getMaster] getName] _] end]
      set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$flavor] "scan_lockup_$i"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect $previous_clock_net
      set previous [odb::dbNet_create $block "scan_lockup_${i}_q"]
      [$latch findITerm Q] connect $previous
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      puts $order "$i $position scan_lockup_$i [[$latch getMaster] getName] $previous_clock"
      incr position
      incr lockups
    }

    foreach flop $members {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      set previous_clock $clock
      set previous_clock_net [[$flop findITerm CLK] getNet]
      puts $order "$i $position [plain_name $flop] [[$flop getMaster] getName] $clock"
      incr position
      incr flops
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  [free_output $block "scan_out\[$i\]"] connect $previous
  puts $summary [format "%d scan_in\[%d\] scan_out\[%d\] %d %d %s %s" $i $i $i $flops \
    [expr {$position - $flops}] [expr {$flops % 2 ? "yes" : "no"}] [join $clocks ,]]
  utl::info FLW 843 "chain $i: $flops flops, clocks [join $clocks {, }]"
}
close $summary
close $order

# supplies of the lockup latches
global_connect
utl::info FLW 844 "$total scan flops on [llength $chains] chains, $lockups lockup latches"
