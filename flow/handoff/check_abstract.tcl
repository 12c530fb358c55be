# ===========================================================================
# check_abstract.tcl
# Abstract, model and pin order read back into a top
# ===========================================================================

source [file join [file dirname [info script]] kit.tcl]

set work_dir     $::env(HANDOFF_WORK)
set power_layers $::env(HANDOFF_POWER_LAYERS)
set faults       {}

proc fault {text} {
  lappend ::faults $text
  puts "fault: $text"
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.0015}]
}

read_kit_lef
read_lef [input_file HANDOFF_LEF]
read_liberty [input_file HANDOFF_LIB]

# ---------------------------------------------------------------------------
# Expected pins
# ---------------------------------------------------------------------------

# The routed layout's die, from the head of its DEF
set die {}
set in [open [input_file HANDOFF_DEF]]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> def_units]} {
    continue
  }
  if {[regexp {^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {double($x1 - $x0) / $def_units}] [expr {double($y1 - $y0) / $def_units}]]
    break
  }
}
close $in
if {![llength $die]} {
  error "no DIEAREA in the DEF"
}

set expected [dict create]
set edges [dict create]
set in [open [input_file HANDOFF_PINS]]
while {[gets $in line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 6} {
    error "pin order line not understood: $line"
  }
  lassign $line edge order name layer x y
  dict set expected $name [list $layer $x $y]
  dict lappend edges $edge $name
}
close $in

# The committed order of each edge, which the routed pins must keep
foreach file $::env(HANDOFF_ORDER) {
  set edge [file rootname [file tail $file]]
  set names {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {![regexp {^\s*(#|$)} $line]} {
      lappend names [lindex $line 1]
    }
  }
  close $in
  set routed [expr {[dict exists $edges $edge] ? [dict get $edges $edge] : {}}]
  if {$names ne $routed} {
    set at 0
    while {[lindex $names $at] eq [lindex $routed $at]} {
      incr at
    }
    fault "$edge edge leaves the committed order at position [expr {$at + 1}]:\
           [lindex $routed $at] where $file has [lindex $names $at]"
  } else {
    utl::info FLW 911 "$edge edge keeps the order of $file, [llength $names] pins"
  }
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

set master [[ord::get_db] findMaster lysekil_awc]
if {$master eq "NULL"} {
  error "the abstract has no macro lysekil_awc"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {[$master getType] ne "BLOCK"} {
  fault "class is [$master getType], not BLOCK"
}
set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
if {![near [lindex $size 0] [lindex $die 0]] || ![near [lindex $size 1] [lindex $die 1]]} {
  fault "size $size differs from the die $die"
}

# Supply pins on every supply layer, and nothing else there
set supplies {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  dict lappend supplies $type [$mterm getName]
  set longest {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set length [expr {max([$box xMax] - [$box xMin], [$box yMax] - [$box yMin])}]
      if {![dict exists $longest $layer] || $length > [dict get $longest $layer]} {
        dict set longest $layer $length
      }
    }
  }

  # A strap runs across the block, so a supply layer whose longest shape is
  # shorter than half the block holds vias or stubs, not straps.
  set half [expr {min([$master getWidth], [$master getHeight]) / 2}]
  foreach layer $power_layers {
    if {![dict exists $longest $layer]} {
      fault "supply pin [$mterm getName] has no shape on $layer"
    } elseif {[dict get $longest $layer] < $half} {
      fault "supply pin [$mterm getName] has no strap on $layer"
    }
  }
}
foreach type {POWER GROUND} {
  if {![dict exists $supplies $type]} {
    fault "no pin with USE $type"
  }
}

# Obstructions on every routing layer below the supply layers
set tech [ord::get_db_tech]
set lowest [lindex [lsort -integer [lmap layer $power_layers {[$tech findLayer $layer] getRoutingLevel}]] 0]
set blocked [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  if {[$layer getRoutingLevel] < $lowest && $name ni $blocked} {
    fault "no obstruction on $name"
  }
  if {[$layer getRoutingLevel] >= $lowest && $name in $blocked} {
    fault "obstruction on the supply layer $name"
  }
}
utl::info FLW 912 "obstructions on [join $blocked { }], supplies [dict values $supplies] on [join $power_layers { }]"

# ---------------------------------------------------------------------------
# Block in a top
# ---------------------------------------------------------------------------

# The block is placed 10 um inside a larger die, and each of its pins must
# land where the routed layout has it.
set top [file join $work_dir check_abstract_top.v]
write_wrapper [input_file HANDOFF_NETLIST] $top
read_verilog $top
link_design handoff_top

set margin 10.0
lassign $die width height
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$width + $margin}] [expr {$height + $margin}]]

set block [ord::get_db_block]
set inst [$block findInst u_block]
$inst setLocation [expr {round($margin * $dbu)}] [expr {round($margin * $dbu)}]
$inst setPlacementStatus FIRM

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne $type || [llength [$net getITerms]] != 1} {
    fault "supply $name of the block is not connected in the top"
  }
}

set checked 0
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  if {![dict exists $expected $name]} {
    fault "pin $name of the abstract is not in the pin order"
    continue
  }
  lassign [dict get $expected $name] layer x y
  set box [$iterm getBBox]
  set at_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu - $margin}]
  set at_y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu - $margin}]
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list $layer] || ![near $at_x $x] || ![near $at_y $y]} {
    fault "pin $name is on $layers at $at_x $at_y, the routed layout has it on $layer at $x $y"
  }
  set pin [sta::find_pin u_block/$name]
  if {$pin eq "NULL" || [$pin liberty_port] eq "NULL"} {
    fault "pin $name has no port in the timing model"
  }
  dict unset expected $name
  incr checked
}
foreach name [dict keys $expected] {
  fault "pin $name of the pin order is missing from the abstract"
}
utl::info FLW 913 "$checked signal pins in place on the instantiated block"

if {[llength $faults]} {
  utl::error FLW 919 "[llength $faults] faults in the abstract, the model or the pin order"
}
