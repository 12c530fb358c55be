# ===========================================================================
# synchronizers.tcl
# Synchronizer stages: fast flops, held by dont_touch
# ===========================================================================

# Every stage of the crossing and reset synchronizers
proc synchronizer_stages {block} {
  set pattern {(^|\.)(u_(req|ack|exchange)_sync\.(meta|sync)_q|g_sync\.stage_q)}
  set stages {}
  foreach inst [$block getInsts] {
    if {[is_register $inst] && [regexp $pattern [plain_name $inst]]} {
      lappend stages $inst
    }
  }
  if {[llength $stages] != 14} {
    utl::error FLW 836 "[llength $stages] synchronizer stages found, 14 expected"
  }
  return $stages
}

# Repair would size the stages down and raise their threshold, since their
# paths have time to spare, so dont_touch holds them and the nets between
# them from placement on. It is lifted while the scan chains and the clock
# tree connect their pins, which a dont_touch instance or net refuses.
proc hold_synchronizers {block held} {
  foreach inst [synchronizer_stages $block] {
    $inst setDoNotTouch $held
  }
  foreach pair [synchronizer_pairs $block] {
    [lindex $pair 2] setDoNotTouch $held
  }
}

# Each second stage with the first stage that feeds it pin to pin, as
# {first second net}.
proc synchronizer_pairs {block} {
  set pairs {}
  foreach second [synchronizer_stages $block] {
    set net [[$second findITerm D] getNet]
    set first ""
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [is_register [$iterm getInst]]} {
        set first [$iterm getInst]
      } elseif {[$iterm getInst] ne $second} {
        incr others
      }
    }
    if {$first ne ""} {
      if {$others > 0 || [llength [$net getBTerms]] != 0} {
        utl::error FLW 838 "[plain_name $first] feeds more than [plain_name $second]"
      }
      lappend pairs [list $first $second $net]
    }
  }
  if {[llength $pairs] != 7} {
    utl::error FLW 839 "[llength $pairs] synchronizers with their stages pin to pin, 7 expected"
  }
  return $pairs
}

# The first stage goes beside the second, so that both hang on one leaf of
# the clock tree.
proc join_synchronizers {block} {
  foreach pair [synchronizer_pairs $block] {
    lassign $pair first second net
    lassign [$second getLocation] x y
    $first setLocation [expr {$x - [[$first getMaster] getWidth]}] $y
  }
}

# A first stage that the tree put on another leaf moves to its second
# stage's leaf.
proc share_synchronizer_leaves {block} {
  set moved 0
  foreach pair [synchronizer_pairs $block] {
    lassign $pair first second
    set first_clock [$first findITerm CLK]
    set leaf [[$second findITerm CLK] getNet]
    if {[$first_clock getNet] ne $leaf} {
      $first_clock disconnect
      $first_clock connect $leaf
      incr moved
    }
  }
  return $moved
}
