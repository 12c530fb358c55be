# ===========================================================================
# spares.tcl
# Spare-cell clusters for metal-only changes
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/geometry.tcl

set db [ord::get_db]

# cluster contents, in placement order
set spare_kinds {
  inv   INVx2_ASAP7_75t_R   2
  inv   INVx4_ASAP7_75t_R   1
  nand  NAND2x1_ASAP7_75t_R 2
  nor   NOR2x1_ASAP7_75t_R  2
  aoi   AOI21x1_ASAP7_75t_R 1
  oai   OAI21x1_ASAP7_75t_R 1
  aoi   AOI22x1_ASAP7_75t_R 1
  oai   OAI22x1_ASAP7_75t_R 1
  buf   BUFx4f_ASAP7_75t_R  2
  buf   BUFx12f_ASAP7_75t_R 1
  flop  DFFHQNx1_ASAP7_75t_R 1
  tielo TIELOx1_ASAP7_75t_R 1
  tiehi TIEHIx1_ASAP7_75t_R 1
}

# No site may be more than 24 um of Manhattan wire from a cluster, the reach
# of OAI22x1 at SS within the slew limit. 2 um of it are kept for the
# cluster's own width.
set reach 24.0
set cover [expr {$reach - 2.0}]

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------

# row segments by their y, with the x ranges that instances already take
set segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}

set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {round($row_h * $dbu)}]} {
    dict lappend taken $y [list [$box xMin] [$box xMax]]
  }
}

proc overlaps {y x0 x1} {
  global taken
  if {![dict exists $taken $y]} {
    return 0
  }
  foreach span [dict get $taken $y] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 1
    }
  }
  return 0
}

# Row segment that holds y and x, or an empty list
proc segment_at {y x} {
  global segments
  foreach segment $segments {
    lassign $segment sy sx0 sx1 orient
    if {$sy == $y && $x >= $sx0 && $x < $sx1} {
      return $segment
    }
  }
  return {}
}

# The lane register rows at the south edge have little room to spare, so
# their clusters stand in the rows just north of them.
proc lane_rows {x0 y0 x1 y1} {
  global block
  foreach region [$block getRegions] {
    if {![string match dac* [$region getName]]} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
        return 1
      }
    }
  }
  return 0
}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

set site  [expr {round($site_w * $dbu)}]
set pitch_y [expr {round($row_h * $dbu)}]

# Places the cluster's cells from (x, y) along two rows, or more in a
# narrow gap, skipping taken sites, and returns 0 when a row ends first.
proc place_cluster {name x y {kinds ""} {height 2}} {
  global block db spare_kinds taken site pitch_y
  if {$kinds eq ""} {
    set kinds $spare_kinds
  }
  set saved $taken
  set rows {}
  set cursor [dict create]
  for {set k 0} {$k < $height} {incr k} {
    lappend rows [expr {$y + $k * $pitch_y}]
    dict set cursor [lindex $rows end] $x
  }
  set plan {}
  set turn 0
  foreach {kind master count} $kinds {
    set lef [$db findMaster $master]
    set width [$lef getWidth]
    for {set n 0} {$n < $count} {incr n} {
      set row [lindex $rows [expr {$turn % $height}]]
      incr turn
      set cx [dict get $cursor $row]
      set placed 0
      for {set tries 0} {$tries < 400} {incr tries} {
        set segment [segment_at $row $cx]
        if {$segment eq {} || $cx + $width > [lindex $segment 2]} {
          set taken $saved
          return 0
        }
        if {![overlaps $row $cx [expr {$cx + $width}]] && \
            ![lane_rows $cx $row [expr {$cx + $width}] [expr {$row + $pitch_y}]]} {
          set placed 1
          break
        }
        incr cx $site
      }
      if {!$placed} {
        set taken $saved
        return 0
      }
      lappend plan [list $kind $master $n $cx $row [lindex $segment 3]]
      dict lappend taken $row [list $cx [expr {$cx + $width}]]
      dict set cursor $row [expr {$cx + $width}]
    }
  }
  return $plan
}

# Group of the region that holds the whole box, if any
proc region_group {x0 y0 x1 y1} {
  global block
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
        return [lindex [$region getGroups] 0]
      }
    }
  }
  return ""
}

# Tie nets: a low and a high tie in each cluster, every input on the low one
proc build_cluster {name plan} {
  global block db
  set low  [odb::dbNet_create $block ${name}_tie_lo]
  set high [odb::dbNet_create $block ${name}_tie_hi]
  foreach item $plan {
    lassign $item kind master n x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_${kind}_[string map {_ASAP7_75t_R {}} $master]_$n]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set group [region_group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$group ne ""} {
      $group addInst $inst
      odb::dbStringProperty_create $inst spare_region [$group getName]
    } else {
      odb::dbStringProperty_create $inst spare_region spine
    }
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$kind eq "tielo" && [$iterm isOutputSignal]} {
        $iterm connect $low
      } elseif {$kind eq "tiehi" && [$iterm isOutputSignal]} {
        $iterm connect $high
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}

# ---------------------------------------------------------------------------
# Lattice
# ---------------------------------------------------------------------------

# A point on a memory takes the nearest rows within 11 um, searched
# outward one row and then one site column at a time. The gaps beside the
# descriptor memories are about 3.5 um wide between keep-outs, too narrow
# for two rows of a cluster, so a point with no room for two rows tries
# four.
proc cluster_near {name px py {kinds ""}} {
  global block core_x0 core_y0 row_h site_w dbu pitch_y core centers segments
  set core [$block getCoreArea]
  foreach height {2 4} {
    foreach dy {0 1 -1 2 -2 4 -4 8 -8 16 -16 24 -24 32 -32 40 -40} {
      set y [expr {round([snap [expr {$py - $core_y0}] $row_h floor] * $dbu) + [$core yMin] + $dy * $pitch_y}]
      if {$y < [$core yMin] || $y + $height * $pitch_y > [$core yMax]} {
        continue
      }
      set starts {}
      foreach dx {0 -4 4 -8 8} {
        lappend starts [expr {round([snap [expr {$px - $core_x0 + $dx}] $site_w floor] * $dbu) + [$core xMin]}]
      }
      set holder [segment_at $y [lindex $starts 0]]
      if {$holder ne {}} {
        lappend starts [lindex $holder 1]
      }
      foreach x $starts {
        set plan [place_cluster $name $x $y $kinds $height]
        if {$plan ne 0} {
          build_cluster $name $plan
          set xs [lmap item $plan {lindex $item 3}]
          set ys [lmap item $plan {lindex $item 4}]
          lappend centers [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}] \
                                [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]]
          return 1
        }
      }
    }
  }
  return 0
}

# The lattice is a checkerboard: a point at every other crossing of a grid
# of the cover distance, since the sites within a Manhattan distance of a
# point are a square turned by 45 degrees, and these squares tile the core.
set centers {}
set missed {}
set columns [expr {int(ceil($core_w / $cover))}]
set lines   [expr {int(ceil(($core_y1 - $core_y0) / $cover))}]
for {set j 0} {$j <= $lines} {incr j} {
  for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
    set px [expr {min($core_x0 + $i * $cover, $core_x1 - 6.0)}]
    set py [expr {min($core_y0 + $j * $cover, $core_y1 - 2 * $row_h)}]
    if {![cluster_near spare_${i}_${j} $px $py]} {
      lappend missed spare_${i}_${j}
    }
  }
}
set lattice [llength $centers]

# Rows that the dropped and moved points leave out of reach get clusters of
# their own. Row sites are sampled every 2 um, and each new cluster goes to
# the open site that has the most open sites within reach.
proc open_sites {} {
  global segments centers cover dbu
  set open {}
  foreach segment $segments {
    lassign $segment sy sx0 sx1
    set y [expr {$sy / double($dbu)}]
    for {set x [expr {$sx0 / double($dbu)}]} {$x < $sx1 / double($dbu)} {set x [expr {$x + 2.0}]} {
      set near 0
      foreach center $centers {
        if {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1]) <= $cover} {
          set near 1
          break
        }
      }
      if {!$near} {
        lappend open [list $x $y]
      }
    }
  }
  return $open
}

set extra 0
set open [open_sites]
while {[llength $open] > 0 && $extra < 60} {
  set best ""
  set best_count 0
  foreach point $open {
    lassign $point x y
    set count 0
    foreach other $open {
      if {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) <= $cover} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $point
      set best_count $count
    }
  }
  lassign $best x y
  if {![cluster_near spare_fill_$extra $x $y]} {
    utl::error FLW 883 "no room for a spare cluster near ($x, $y)"
  }
  incr extra
  set before [llength $open]
  set open [open_sites]
  if {[llength $open] >= $before} {
    utl::warn FLW 885 "[llength $open] row sites left out of reach, first at [lindex $open 0]"
    break
  }
}

utl::info FLW 884 "spares: $lattice clusters on the lattice, $extra more for rows out of reach,\
  [llength $missed] lattice points without rows ($missed)"
