# ===========================================================================
# spare_repeaters.tcl
# Spare buffers within a register's own reach
# ===========================================================================

# A register's output already drives its loads, so it reaches only about
# 13 um at SS (specification, section 11.2), against the 24 um of the
# clusters. Where a placed register has no spare buffer within 11 um, a
# BUFx4f and its tie go into the nearest free sites, fixed and dont_touch.
#
# After detailed placement (stage free) only free sites are taken. In a
# full gap, such as the one beside descriptor memory 0, none is left, so
# before the clock tree stage's legalization (stage reserve) the sites
# nearest such a register are taken whether or not a movable cell stands
# there, within 9.5 um, and legalization moves those cells aside. After it
# (stage check), free sites serve any register that legalization moved
# beyond 11.5 um.
if {![info exists ::repeater_stage]} {
  set ::repeater_stage free
}
lassign [dict get {free {11.0 10.0} reserve {11.0 9.5} check {11.5 10.5}} $::repeater_stage] \
  ::repeater_reach ::repeater_limit
set repeater_kinds {buf BUFx4f_ASAP7_75t_R tielo TIELOx1_ASAP7_75t_R}

source [file join [file dirname [file normalize [info script]]] query.tcl]

set ::block [ord::get_db_block]
set ::dbu   [$::block getDbUnitsPerMicron]
set ::db    [ord::get_db]
set block $::block
set dbu   $::dbu
set db    $::db

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# ---------------------------------------------------------------------------
# Registers out of reach
# ---------------------------------------------------------------------------

set buffers {}
set registers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name]} {
    if {[regexp {^BUFx(4f|12f)_} [[$inst getMaster] getName]]} {
      lappend buffers [center $inst]
    }
  } elseif {[is_register $inst]} {
    lappend registers [center $inst]
  }
}

proc covered {point points} {
  lassign $point x y
  foreach other $points {
    if {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) <= $::repeater_reach} {
      return 1
    }
  }
  return 0
}

set open {}
foreach register $registers {
  if {![covered $register $buffers]} {
    lappend open $register
  }
}
set open [lsort -real -index 0 [lsort -real -index 1 $open]]
utl::info FLW 893 "[llength $open] of [llength $registers] registers without a spare buffer within $::repeater_reach um"

# ---------------------------------------------------------------------------
# Free sites
# ---------------------------------------------------------------------------

set row_height [expr {round(0.27 * $dbu)}]
set ::site_width [expr {round(0.054 * $dbu)}]
set ::segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
    continue
  }
  if {$::repeater_stage eq "reserve" && [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend ::taken [$box yMin] [list [$box xMin] [$box xMax]]
}

set ::repeater_width 0
foreach {kind master} $repeater_kinds {
  incr ::repeater_width [[$db findMaster $master] getWidth]
}

# Left edge of the free run in a row nearest to x that holds the repeater,
# or an empty string
proc free_run {y x} {
  global segments taken repeater_width site_width
  if {![dict exists $segments $y]} {
    return ""
  }
  set spans [lsort -integer -index 0 [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]]
  set best ""
  foreach segment [dict get $segments $y] {
    lassign $segment sx0 sx1
    set start $sx0
    foreach span [concat $spans [list [list $sx1 $sx1]]] {
      lassign $span x0 x1
      if {$x1 <= $start} {
        continue
      }
      set end [expr {min($x0, $sx1)}]
      if {$end - $start >= $repeater_width} {
        set want [expr {max($start, min($x - $repeater_width / 2, $end - $repeater_width))}]
        set want [expr {$want - ($want - $sx0) % $site_width}]
        if {$want < $start} {
          incr want $site_width
        }
        if {$want + $repeater_width <= $end && ($best eq "" || abs($want - $x) < abs($best - $x))} {
          set best $want
        }
      }
      set start [expr {max($start, $x1)}]
      if {$start >= $sx1} {
        break
      }
    }
  }
  return $best
}

# ---------------------------------------------------------------------------
# Repeaters
# ---------------------------------------------------------------------------

set core_y [[$block getCoreArea] yMin]
set count 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_r(\d+)_buf_} [$inst getName] -> number] && $number >= $count} {
    set count [expr {$number + 1}]
  }
}
set first $count
set placed {}
while {[llength $open] > 0} {
  lassign [lindex $open 0] x y
  set row_y [expr {$core_y + int((round($y * $dbu) - $core_y) / $row_height) * $row_height}]
  set spot ""
  foreach step {0 1 -1 2 -2 3 -3 4 -4 6 -6 8 -8 12 -12 16 -16} {
    set try_y [expr {$row_y + $step * $row_height}]
    set try_x [free_run $try_y [expr {round($x * $dbu)}]]
    if {$try_x ne "" && abs($try_x / double($dbu) - $x) + abs($try_y / double($dbu) - $y) <= $::repeater_limit} {
      set spot [list $try_x $try_y]
      break
    }
  }
  if {$spot eq ""} {
    utl::warn FLW 894 "no free sites for a spare repeater near ($x, $y)"
    set open [lrange $open 1 end]
    continue
  }
  lassign $spot px py
  set orient [lindex [lindex [dict get $::segments $py] 0] 2]
  set name spare_r$count
  set low [odb::dbNet_create $block ${name}_tie_lo]
  foreach {kind master} $repeater_kinds {
    set lef [$db findMaster $master]
    set inst [odb::dbInst_create $block $lef ${name}_${kind}_[string map {_ASAP7_75t_R {}} $master]_0]
    $inst setOrient $orient
    $inst setLocation $px $py
    $inst setPlacementStatus FIRM
    dict lappend ::taken $py [list $px [expr {$px + [$lef getWidth]}]]
    incr px [$lef getWidth]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] && $kind eq "tielo"} {
        $iterm connect $low
      } elseif {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    $inst setDoNotTouch 1
    odb::dbStringProperty_create $inst spare_region repeater
    if {$kind eq "buf"} {
      lappend placed [center $inst]
    }
  }
  $low setDoNotTouch 1
  incr count
  set still {}
  foreach register $open {
    if {![covered $register [lrange $placed end end]]} {
      lappend still $register
    }
  }
  set open $still
}
global_connect
utl::info FLW 895 "[expr {$count - $first}] spare repeaters placed ($::repeater_stage)"
