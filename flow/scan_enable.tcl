# ===========================================================================
# scan_enable.tcl
# Buffer tree of its own for the scan enable
# ===========================================================================

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/query.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set old_buffers {}

# The tree starts behind the port buffer, if the flow has put one there.
set root [[$block findBTerm scan_en] getNet]
set loads [$root getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set port_buffer [[lindex $loads 0] getInst]
  foreach iterm [$port_buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set root [$iterm getNet]
    }
  }
}

# Buffers that placement has put on the net give way to the tree below. An
# odd number of inverters before a sink would be an error of the netlist.
set sinks {}
set nets [list [list $root 0]]
while {[llength $nets] > 0} {
  set next {}
  foreach item $nets {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[passed_input $inst] ne $iterm} {
        if {$inverted} {
          utl::error FLW 852 "[plain_name $inst] sees scan_en inverted"
        }
        lappend sinks $iterm
        continue
      }
      set invert [string match INV* [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend next [list [$output getNet] [expr {$inverted ^ $invert}]]
        }
      }
      lappend old_buffers $inst
    }
  }
  set nets $next
}
set old_count 0
foreach inst [lsort -unique $old_buffers] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      foreach load [$net getITerms] {
        $load disconnect
      }
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  incr old_count
}
set sinks [lmap iterm $sinks {
  lassign [[$iterm getInst] getLocation] x y
  list $iterm $x $y
}]

# Sinks are cut across their longer side into as few clusters as the
# fanout allows, each side taking its share of whole clusters. A cluster
# that spans more than the span limit (half the perimeter of its box, in
# database units) is cut in two as well.
proc clusters {points limit span} {
  set count [llength $points]
  set parts [expr {($count + $limit - 1) / $limit}]
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$parts <= 1} {
    if {$count < 2 || $width + $height <= $span} {
      return [list $points]
    }
    set parts 2
  }
  set wide [expr {$width >= $height}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
  set cut [expr {round(double($count) * ($parts / 2) / $parts)}]
  return [concat [clusters [lrange $sorted 0 $cut-1] $limit $span] \
                 [clusters [lrange $sorted $cut end] $limit $span]]
}

set sink_count [llength $sinks]

# Leaves first, then each level drives the one below, up to the root. An
# SE pin loads about 1 fF at SS, so a leaf BUFx4 with 24 pins read 115 ps
# of slew on the placement estimate, over the 90 ps limit, and slew repair
# then sized 460 of 485 leaves up and added 560 buffers: 168 um2 in all on
# the release 2.1 netlist at 666 ps. A BUFx10 is the cheapest drive per fF
# among the buffers, so each leaf is a BUFx10 with at most 32 pins within
# 24 um (half the perimeter of their box), about 40 fF. Above the leaves,
# the nets span the die, so each strong buffer drives eight from the middle
# of its group and slew repair has little left to do (specification,
# section 12).
set level 0
set count 0
set fanout 32
set span [expr {24 * [$block getDbUnitsPerMicron]}]
set buffer_master [$db findMaster BUFx10_ASAP7_75t_R]
while {[llength $sinks] > 1} {
  set drivers {}
  foreach cluster [clusters $sinks $fanout $span] {
    set name "scan_enable_buffer_${level}_$count"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_out"]
    set xs [lmap point $cluster {lindex $point 1}]
    set ys [lmap point $cluster {lindex $point 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    foreach point $cluster {
      set sink [lindex $point 0]
      if {[$sink getNet] ne "NULL"} {
        $sink disconnect
      }
      $sink connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $root
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr count
  }
  set sinks $drivers
  incr level
  set fanout 8
  set span [expr {1000 * [$block getDbUnitsPerMicron]}]
  set buffer_master [$db findMaster [expr {$level == 1 ? "BUFx12f_ASAP7_75t_R" : "BUFx16f_ASAP7_75t_R"}]]
}
foreach point $sinks {
  set sink [lindex $point 0]
  if {[$sink getNet] ne $root} {
    $sink connect $root
  }
}

# supplies of the new buffers
global_connect
utl::info FLW 851 "scan enable: $sink_count sinks under $count buffers in $level levels, $old_count placement buffers removed"

# Synchronizer stages joined and held from here to the clock tree
source $flow_dir/synchronizers.tcl
join_synchronizers $block
hold_synchronizers $block 1
