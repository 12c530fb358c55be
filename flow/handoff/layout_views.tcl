# ===========================================================================
# layout_views.tcl
# Abstract, pin order and netlists from the routed DEF
# ===========================================================================

source [file join [file dirname [info script]] kit.tcl]

set out_dir      $::env(HANDOFF_DIR)
set work_dir     $::env(HANDOFF_WORK)
set power_layers $::env(HANDOFF_POWER_LAYERS)

read_kit_lef
read_def [input_file HANDOFF_DEF]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  set text [format %.3f [expr {double($value) / $::dbu}]]
  return [regsub {\.?0+$} $text {}]
}

proc is_supply {bterm} {
  return [expr {[$bterm getSigType] in {POWER GROUND}}]
}

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------

# Each signal pin is listed by edge, west to east on the north and south
# edges and south to north on the others. A pin off the die edge stops the
# run, since the order would then be a guess.
set rows {}
foreach bterm [$block getBTerms] {
  if {[is_supply $bterm]} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
    error "pin $name must have exactly one shape"
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMin] == [$die yMin]} {
    lappend rows [list south $x $name $layer $x $y]
  } elseif {[$box yMax] == [$die yMax]} {
    lappend rows [list north $x $name $layer $x $y]
  } elseif {[$box xMin] == [$die xMin]} {
    lappend rows [list west $y $name $layer $x $y]
  } elseif {[$box xMax] == [$die xMax]} {
    lappend rows [list east $y $name $layer $x $y]
  } else {
    error "pin $name is not on the die edge"
  }
}

set raw [file join $work_dir pins.raw]
set out [open $raw w]
puts $out "# Signal pins by edge, with the center of each pin shape in um"
puts $out ""
puts $out [format "%-6s %5s  %-18s %-6s %9s %9s" "# edge" order pin layer x y]
foreach edge {south north west east} {
  set order 0
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge key name layer x y
    incr order
    puts $out [format "%-6s %5d  %-18s %-6s %9.3f %9.3f" $edge $order $name $layer \
                 [expr {$x / $dbu}] [expr {$y / $dbu}]]
  }
}
close $out
write_view [file join $out_dir lysekil_awc_pins.txt] hash "Pin order of lysekil_awc" $raw
utl::info FLW 901 "[llength $rows] signal pins in the pin order"

# ---------------------------------------------------------------------------
# Supply pins
# ---------------------------------------------------------------------------

# The straps on the top layers become the supply pins of the abstract, so
# that the chip grid lands on them. Via enclosures there lie inside the
# straps and are left out.
set dx [$die xMin]
set dy [$die yMin]
set supply_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set straps [dict create]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer in $power_layers} {
          dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer in $power_layers} {
        dict lappend straps $layer [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }

  set use [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  set text "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n"
  foreach layer $power_layers {
    if {![dict exists $straps $layer]} {
      error "supply net $name has no strap on $layer"
    }
    append text "      LAYER $layer ;\n"
    set rects [lsort -unique [dict get $straps $layer]]
    foreach rect [lsort -integer -index 0 [lsort -integer -index 1 $rects]] {
      lassign $rect x0 y0 x1 y1
      append text "        RECT  [um [expr {$x0 - $dx}]] [um [expr {$y0 - $dy}]]\
                                  [um [expr {$x1 - $dx}]] [um [expr {$y1 - $dy}]] ;\n"
    }
  }
  append text "    END\n  END $name\n"
  dict set supply_pins $name $text
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# Every routing layer that holds more than supply straps is blocked over the
# core. The supply layers and the implant layers get no obstruction, since
# the straps are pins there.
set raw_lef [file join $work_dir abstract_raw.lef]
write_abstract_lef -bloat_occupied_layers $raw_lef

set tech [ord::get_db_tech]
set in [open $raw_lef]
set lines [split [read $in] \n]
close $in

set kept {}
set skip_pin ""
set in_obs 0
set skip_layer 0
foreach line $lines {
  if {$skip_pin ne ""} {
    if {[string trim $line] eq "END $skip_pin"} {
      set skip_pin ""
    }
    continue
  }
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name] && [dict exists $supply_pins $name]} {
    lappend kept [string trimright [dict get $supply_pins $name] \n]
    dict unset supply_pins $name
    set skip_pin $name
    continue
  }
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
    set skip_layer 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set tech_layer [$tech findLayer $layer]
    set skip_layer [expr {$layer in $power_layers || $tech_layer eq "NULL" ||
                          [$tech_layer getType] ne "ROUTING"}]
  }
  if {$in_obs && $skip_layer} {
    continue
  }
  lappend kept $line
}
if {[dict size $supply_pins]} {
  error "abstract has no pin for supplies [dict keys $supply_pins]"
}

set out [open $raw_lef w]
puts -nonewline $out [join $kept \n]
close $out
write_view [file join $out_dir lysekil_awc.lef] hash "Abstract of lysekil_awc" $raw_lef

# ---------------------------------------------------------------------------
# Netlists
# ---------------------------------------------------------------------------

# Physical cells are those whose pins are all supplies: fillers, taps and
# decaps.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lsort -unique [lmap mterm [$master getMTerms] {$mterm getSigType}]]
    if {[llength $types] && [llength [lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}]] == 0} {
      lappend physical [$master getName]
    }
  }
}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical} {
    incr count
  }
}
utl::info FLW 902 "$count physical cells of [llength [$block getInsts]] left out of the logical netlist"

set raw [file join $work_dir netlist.raw]
write_verilog -remove_cells $physical $raw
write_view [file join $out_dir lysekil_awc.v] slashes "Routed netlist without physical cells" $raw

set raw [file join $work_dir physical.raw]
write_verilog -include_pwr_gnd $raw
write_view [file join $out_dir lysekil_awc_physical.v] slashes "Routed netlist with physical cells and supplies" $raw
