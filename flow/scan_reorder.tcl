# ===========================================================================
# scan_reorder.tcl
# Scan chains reordered by clock leaf after the tree
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/query.tcl

set block [ord::get_db_block]

# Chains stitched by location alone linked flops of different leaf buffers
# in four of every ten links, and hold repair then buffered the scan input
# of each link where the capturing leaf ran late. Each chain keeps its flops
# and clocks, and within a clock its flops now follow one leaf after the
# other, so most links share a leaf and see no skew.

# ---------------------------------------------------------------------------
# Functional loads before the change
# ---------------------------------------------------------------------------

# Every input pin other than a scan input, with the cell pin or port that
# drives it through buffers and inverters. The reorder must leave all of
# them as they were.
proc driving_source {iterm} {
  set net [$iterm getNet]
  set inversions 0
  for {set depth 0} {$depth < 60 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName] $inversions"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return "undriven"
    }
    set inst [$driver getInst]
    set input [passed_input $inst]
    if {$input eq "" || [is_gate $inst]} {
      return "[$inst getName]/[[$driver getMTerm] getName] $inversions"
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inversions
    }
    set net [$input getNet]
  }
  return "unresolved"
}

proc functional_sources {block} {
  set sources [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [string match scan_lockup_* [plain_name $inst]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      dict set sources "[$inst getName]/[[$iterm getMTerm] getName]" [driving_source $iterm]
    }
  }
  return $sources
}

set sources_before [functional_sources $block]

# ---------------------------------------------------------------------------
# Chains as stitched
# ---------------------------------------------------------------------------

# Scan inputs, lockup latch inputs and scan outputs that a net reaches
# through buffers and inverters, with the number of inversions on the way
proc scan_reach {net} {
  set found {}
  set queue [list [list $net 0]]
  for {set depth 0} {$depth < 120 && [llength $queue] > 0} {incr depth} {
    set next {}
    foreach item $queue {
      lassign $item net inversions
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port $bterm $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          lappend found [list flop $iterm $inversions]
        } elseif {[string match scan_lockup_* [plain_name $inst]] && $pin eq "D"} {
          lappend found [list lockup $iterm $inversions]
        } elseif {[regexp {^(BUF|HB|INV)} $master]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
          }
        }
      }
    }
    set queue $next
  }
  return $found
}

proc scan_successor {net} {
  set found [scan_reach $net]
  if {[llength $found] != 1} {
    utl::error FLW 851 "[$net getName] leads to [llength $found] scan pins"
  }
  if {[lindex $found 0 2] % 2} {
    utl::error FLW 852 "[$net getName] reaches its scan pin inverted"
  }
  return [lindex $found 0]
}

proc first_stage {inst} {
  set name [plain_name $inst]
  return [expr {[regexp {(^|\.)meta_q($|\$|\[)} $name] || [regexp {\.stage_q\[0\]} $name]}]
}

proc flop_clock {inst} {
  set clock [source_port [$inst findITerm CLK]]
  if {$clock ni {clk_core clk_fabric}} {
    utl::error FLW 853 "[plain_name $inst] is clocked from '$clock'"
  }
  return $clock
}

set chain_count 8
set chains {}
for {set i 0} {$i < $chain_count} {incr i} {
  set head_net [[$block findBTerm "scan_in\[$i\]"] getNet]
  set net $head_net
  set units {}
  set lockup ""
  set pending ""
  set first_si ""
  while 1 {
    lassign [scan_successor $net] kind pin
    if {$kind eq "port"} {
      set tail_bterm $pin
      break
    }
    if {$first_si eq ""} {
      set first_si $pin
    }
    set inst [$pin getInst]
    if {$kind eq "lockup"} {
      set lockup $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {$pending ne ""} {
      lappend units [list [flop_clock $pending] [list $pending $inst]]
      set pending ""
    } elseif {[first_stage $inst]} {
      set pending $inst
    } else {
      lappend units [list [flop_clock $inst] [list $inst]]
    }
    set net [[$inst findITerm QN] getNet]
  }
  if {$pending ne ""} {
    utl::error FLW 854 "chain $i ends on the first stage [plain_name $pending]"
  }
  lappend chains [list $units $lockup [$first_si getNet] [$tail_bterm getName] $net]
}

# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Items of {key location ...} in a nearest-neighbour walk from a location
proc walk_from {start items} {
  set order {}
  set here $start
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    for {set k 0} {$k < [llength $items]} {incr k} {
      set d [distance $here [lindex $items $k 1]]
      if {$best_distance < 0 || $d < $best_distance} {
        set best $k
        set best_distance $d
      }
    }
    set item [lindex $items $best]
    lappend order $item
    set here [lindex $item 1]
    set items [lreplace $items $best $best]
  }
  return $order
}

proc leaf_of {inst} {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 855 "[plain_name $inst] has an undriven clock pin"
}

set reordered {}
foreach chain $chains {
  lassign $chain units lockup feed tail_name tail_net

  # clocks in the order the chain met them
  set clocks {}
  foreach unit $units {
    if {[lindex $unit 0] ni $clocks} {
      lappend clocks [lindex $unit 0]
    }
  }

  set here [[lindex [lindex $units 0] 1 0] getLocation]
  set ordered {}
  foreach clock $clocks {
    set by_leaf [dict create]
    foreach unit $units {
      lassign $unit unit_clock members
      if {$unit_clock eq $clock} {
        dict lappend by_leaf [leaf_of [lindex $members 0]] $members
      }
    }
    set leaves {}
    dict for {leaf members_list} $by_leaf {
      lappend leaves [list $leaf [$leaf getLocation] $members_list]
    }
    foreach leaf_item [walk_from $here $leaves] {
      set items [lmap members [lindex $leaf_item 2] {list $members [[lindex $members 0] getLocation]}]
      foreach item [walk_from $here $items] {
        lappend ordered [list $clock [lindex $item 0]]
        set here [lindex $item 1]
      }
    }
  }
  lappend reordered [list $ordered $lockup $feed $tail_name $tail_net]
}

# ---------------------------------------------------------------------------
# Stitch again
# ---------------------------------------------------------------------------

# The pin that moves from the old last flop to the new one. The path to the
# scan output is followed back from the port while each net on it serves
# that path alone, so no buffer that also feeds functional loads is moved.
proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc tail_pin {block tail_net port_name} {
  set pin [$block findBTerm $port_name]
  set net [$pin getNet]
  for {set depth 0} {$depth < 120 && $net ne $tail_net && [load_count $net] == 1} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      utl::error FLW 856 "no buffer path from [$tail_net getName] to $port_name"
    }
    set pin [passed_input $driver]
    set net [$pin getNet]
  }
  return $pin
}

set touched {}
set summary [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $summary "# A bit reaches scan_out after as many shift clocks as its chain has flops,"
puts $summary "# inverted when that count is odd, because every scan flop passes QN on."
puts $summary "# Order after the clock tree, by leaf buffer."
puts $summary "# chain scan_in scan_out flops lockups inverted clocks"
set order [open $::env(RESULTS_DIR)/scan_order.txt w]
puts $order "# chain position instance cell clock, position 0 next to scan_in"
set links 0
set shared 0
for {set i 0} {$i < [llength $reordered]} {incr i} {
  lassign [lindex $reordered $i] ordered lockup feed tail_name tail_net
  set tail_pin [tail_pin $block $tail_net $tail_name]
  lappend touched [$tail_pin getNet]
  $tail_pin disconnect

  set previous $feed
  set previous_clock ""
  set previous_leaf ""
  set position 0
  set flops 0
  set clocks {}
  foreach item $ordered {
    lassign $item clock members
    # The lockup latch keeps its clock net. It holds for half a shift
    # cycle, so its own leaf's skew to the last flop of its clock is of
    # no account.
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      if {$lockup eq ""} {
        utl::error FLW 857 "chain $i changes clock without a lockup latch"
      }
      set data [$lockup findITerm D]
      lappend touched [$data getNet]
      $data disconnect
      $data connect $previous
      set previous [[$lockup findITerm Q] getNet]
      puts $order "$i $position [plain_name $lockup] [[$lockup getMaster] getName] $previous_clock"
      incr position
    }
    foreach flop $members {
      set si [$flop findITerm SI]
      lappend touched [$si getNet]
      $si disconnect
      $si connect $previous
      incr links
      set leaf [leaf_of $flop]
      if {$leaf eq $previous_leaf} {
        incr shared
      }
      set previous_leaf $leaf
      set previous [[$flop findITerm QN] getNet]
      set previous_clock $clock
      puts $order "$i $position [plain_name $flop] [[$flop getMaster] getName] $clock"
      incr position
      incr flops
    }
    if {$clock ni $clocks} {
      lappend clocks $clock
    }
  }
  $tail_pin connect $previous
  puts $summary [format "%d scan_in\[%d\] scan_out\[%d\] %d %d %s %s" $i $i $i $flops \
    [expr {$position - $flops}] [expr {$flops % 2 ? "yes" : "no"}] [join $clocks ,]]
}
close $summary
close $order

# ---------------------------------------------------------------------------
# Buffers left without loads
# ---------------------------------------------------------------------------

set removed 0
set nets $touched
while {[llength $nets] > 0} {
  set next {}
  foreach net [lsort -unique $nets] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[passed_input $driver] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    lappend next $input
  }
  set nets $next
}

# ---------------------------------------------------------------------------
# Functional loads after the change
# ---------------------------------------------------------------------------

set changed 0
dict for {pin source} [functional_sources $block] {
  if {![dict exists $sources_before $pin] || [dict get $sources_before $pin] ne $source} {
    incr changed
    utl::warn FLW 859 "$pin now driven by $source"
  }
}
if {$changed > 0 || [dict size $sources_before] != [dict size [functional_sources $block]]} {
  utl::error FLW 860 "scan reorder changed the drivers of $changed functional pins"
}

utl::info FLW 858 [format "scan chains reordered by leaf: %d of %d links share a leaf, %d buffers removed" \
  $shared $links $removed]
