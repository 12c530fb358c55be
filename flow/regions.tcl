# ===========================================================================
# regions.tcl
# Placement regions for channels, port registers and the bank band
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/geometry.tcl
source $flow_dir/query.tcl

# Regions are inclusive, so legalization may still put repair and clock
# buffers inside them.
proc make_region {name boxes} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  return [odb::dbGroup_create $region $name]
}

# ---------------------------------------------------------------------------
# Boxes
# ---------------------------------------------------------------------------

# The global placer keeps every cell of no group outside all regions. The
# spines, the ends of the middle gap and strips along the south and north
# edges stay free for that logic and for the port buffers.
set dac_top    [expr {$core_y0 + 2 * $row_h}]
set south_top  [expr {$core_y0 + 6 * $row_h}]
set north_top  [expr {$core_y1 - 6 * $row_h}]
set loader_x0  [expr {$load_x0 - 2.0}]
set loader_top [expr {$core_y0 + 12 * $row_h}]

# read data and load write registers in the middle of the bank band
set band_w  8.64
set band_x0 [expr {$center_x - $band_w / 2}]
set band_x1 [expr {$center_x + $band_w / 2}]
set band_y0 [expr {$bank_y0 + $bank_h / 4}]
set band_y1 [expr {$bank_y1 - $bank_h / 4}]

# A channel owns its column below the banks and its gap between them, and
# the descriptor memory stands inside that gap.
for {set c 0} {$c < 4} {incr c} {
  set x0 [expr {$c < 2 ? $desc_x($c) : $gap_x0($c)}]
  set x1 [expr {$c < 2 ? $gap_x1($c) : $desc_x($c) + $desc_w}]
  if {$c == 1} {
    set x1 $band_x0
  }
  if {$c == 2} {
    set x0 $band_x1
  }
  set boxes [list [list $x0 $bank_y0 $x1 $bank_y1]]
  if {$c < 3} {
    lappend boxes [list $column_x0($c) $south_top $column_x1($c) $bank_y0]
  } else {
    lappend boxes [list $column_x0($c) $south_top $loader_x0 $bank_y0]
    lappend boxes [list $loader_x0 $loader_top $core_x1 $bank_y0]
  }
  set channel_boxes($c) $boxes
  set dac_box($c) [list [expr {$dac_x0($c) - 1.0}] $core_y0 [expr {$dac_x1($c) + 1.0}] $dac_top]
}

# ---------------------------------------------------------------------------
# Members
# ---------------------------------------------------------------------------

for {set c 0} {$c < 4} {incr c} {
  set group_of(dac$c) [make_region dac$c [list $dac_box($c)]]
  set group_of(channel$c) [make_region channel$c $channel_boxes($c)]
}
set group_of(loader) [make_region loader [list [list $loader_x0 $dac_top $core_x1 $loader_top]]]
set group_of(band) [make_region bank_band [list [list $band_x0 $band_y0 $band_x1 $band_y1]]]
set group_of(north) [make_region north [list [list $core_x0 $bank_y1 $center_x $north_top]]]

# port registers first, so the channel rule below leaves them alone
set member [dict create]
for {set c 0} {$c < 4} {incr c} {
  for {set i 0} {$i < 32} {incr i} {
    set register [port_register [$block findBTerm "dac${c}_data\[$i\]"]]
    if {$register eq ""} {
      utl::error FLW 821 "dac${c}_data\[$i\] has no output register"
    }
    dict set member $register dac$c
  }
}
set trigger_register [net_loads [[$block findBTerm trigger] getNet]]
if {[llength $trigger_register] == 1} {
  dict set member $trigger_register north
}

# Registers and clock gates join by name, fabric registers by their clock.
foreach inst [$block getInsts] {
  if {[dict exists $member $inst] || !([is_register $inst] || [is_gate $inst])} {
    continue
  }
  set name [plain_name $inst]
  if {[regexp {^g_channel\[(\d+)\]\.} $name -> c]} {
    dict set member $inst channel$c
  } elseif {[string match u_crossbar.read_data_q* $name] || [string match u_loader.write_* $name]} {
    dict set member $inst band
  } elseif {[string match u_loader.* $name]} {
    dict set member $inst loader
  } elseif {[string match u_ahb_slave.* $name]} {
    dict set member $inst north
  } elseif {[is_register $inst] && [source_port [$inst findITerm CLK]] eq "clk_fabric"} {
    dict set member $inst north
  }
}

# ---------------------------------------------------------------------------
# Logic cones
# ---------------------------------------------------------------------------

# Synthesis names only registers after their module, so logic joins the
# group of the registers and memories that it alone feeds. Port registers
# pass their cones to their channel. The read select and the bank write
# decode stay free, because their first levels belong in the spines.
proc cone_label {group} {
  if {[regexp {^dac(\d)$} $group -> c]} {
    return channel$c
  }
  return [expr {$group eq "band" ? "free" : $group}]
}

set labels [dict create]
set queue {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set label free
    if {[regexp {^g_channel\[(\d+)\]\.} [plain_name $inst] -> c]} {
      set label channel$c
    }
  } elseif {[is_register $inst] || [is_gate $inst]} {
    set label [expr {[dict exists $member $inst] ? [cone_label [dict get $member $inst]] : "free"}]
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK clk wclk rclk}} {
      lappend queue [list [$iterm getNet] $label]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend queue [list [$bterm getNet] free]
  }
}

# Walk back from each sink through plain logic; a cell carries every label
# that reaches it.
while {[llength $queue] > 0} {
  set next {}
  foreach item $queue {
    lassign $item net label
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst] || [is_gate $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      if {[dict exists $labels $inst] && $label in [dict get $labels $inst]} {
        continue
      }
      dict lappend labels $inst $label
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend next [list [$input getNet] $label]
        }
      }
    }
  }
  set queue $next
}

dict for {inst label} $labels {
  if {[llength $label] == 1 && $label ne "free"} {
    dict set member $inst $label
  }
}

dict for {inst group} $member {
  $group_of($group) addInst $inst
}

foreach group [lsort [array names group_of]] {
  utl::info FLW 822 "region $group: [llength [$group_of($group) getInsts]] cells"
}
