# ===========================================================================
# timing_model.tcl
# Liberty timing model of the routed block at one corner
# ===========================================================================

source [file join [file dirname [info script]] kit.tcl]

set out_dir  $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set corner   $::env(HANDOFF_CORNER)
set derate   [file join [file dirname [info script]] derate.py]

# ---------------------------------------------------------------------------
# Derated views
# ---------------------------------------------------------------------------

# The model writer leaves every set_timing_derate out. The derates of the
# resolved constraints are therefore scaled into copies of the libraries and
# the SPEF, late for max paths and early for min paths, and the constraints'
# own derates are set back to 1.0 below, so that no timer counts them twice.
set derates  [input_file HANDOFF_DERATES]
set spef     [input_file HANDOFF_SPEF]
set scaled   [file join $work_dir derated_$corner]
foreach side {early late} {
  exec python3 $derate --sdc $derates --side $side --out $scaled/$side {*}[kit_liberty_files $corner]
  exec python3 $derate --sdc $derates --side $side --out $scaled/$side --spef $spef
}

foreach file [kit_liberty_files $corner] {
  regsub {\.gz$} [file tail $file] {} name
  read_liberty -max $scaled/late/$name
  read_liberty -min $scaled/early/$name
}
read_kit_lef
read_def [input_file HANDOFF_DEF]
read_spef -max $scaled/late/[file tail $spef]
read_spef -min $scaled/early/[file tail $spef]
check_annotation

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

set model_sdc [file join $work_dir model_$corner.sdc]
write_bare_sdc [input_file HANDOFF_SDC] $model_sdc

# The procedures that the SDC sources count port budgets from the clock tree
# only when told the tree is built. The model replaces every port delay, so
# the plain clock edge serves and the clocks are propagated here.
read_sdc $model_sdc
foreach side {early late} {
  set_timing_derate -$side -cell_delay 1.0
  set_timing_derate -$side -net_delay 1.0
  foreach macro $macros {
    set_timing_derate -$side -cell_delay 1.0 [get_lib_cells */$macro]
  }
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Model
# ---------------------------------------------------------------------------

set raw [file join $work_dir lysekil_awc_$corner.raw]
write_timing_model -library_name lysekil_awc_$corner -cell_name lysekil_awc $raw

set in [open $raw]
set lines [split [read $in] \n]
close $in

# ---------------------------------------------------------------------------
# Early clock-to-output arcs
# ---------------------------------------------------------------------------

# The model writer gives each output one clock-to-output arc with the late
# delay, which a top would take for hold too. Each output therefore gets a
# second arc with the early delay and slew of its shortest path, taken from
# the timer at every load step of the model's table. A top takes the
# smaller of the two arcs for hold and the larger for setup. The second arc
# carries sdf_cond "1'b1", without which the timer merges it into the
# first. A late delay that falls short of the timer's own late arrival is
# raised to it. The largest raise was 5.8 ps (dac1_data[30] at SS on the
# release 3.2 layout), so a shortfall over 8 ps stops the view as a sign of
# a model writer that timed something else.

# Timing groups of each output pin, each a list of lines
proc output_groups {lines} {
  set groups {}
  set pin ""
  set depth 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      continue
    }
    if {$depth == 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set group {}
    }
    if {![info exists group]} {
      continue
    }
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth > 0} {
      continue
    }
    if {[lsearch -regexp $group {timing_type : (combinational|falling_edge|rising_edge)}] >= 0} {
      dict lappend groups $pin $group
    }
    unset group
  }
  return $groups
}

proc table_line {group kind pattern} {
  set at [lsearch -regexp $group "^\\s*$kind\\("]
  set line [lsearch -start $at -inline -regexp $group "^\\s*$pattern\\("]
  regexp {\("([^"]*)"\)} $line -> text
  return [lmap value [split $text ,] {string trim $value}]
}

# The group with the values of the given tables replaced, and an extra
# line after its timing type
proc rewrite_group {group tables extra} {
  set copy {}
  set kind ""
  foreach line $group {
    regexp {^\s*(\w+)\(\S*\)\s*\{} $line -> kind
    if {$extra ne "" && [regexp {^(\s*)timing_type :} $line -> indent]} {
      lappend copy $line "$indent$extra"
      continue
    }
    if {[dict exists $tables $kind] && [regexp {^(\s*values\(")[^"]*("\).*)$} $line -> head tail]} {
      set line "$head[join [lmap value [dict get $tables $kind] {format %.5f $value}] ,]$tail"
    }
    lappend copy $line
  }
  return $copy
}

# A model writer whose output tables are not one row over load, or that
# gives early arcs of its own, is left as it wrote them.
set groups [output_groups $lines]
set shapes {}
foreach group [concat {*}[dict values $groups]] {
  if {[lsearch -regexp $group {timing_type : rising_edge;}] < 0} {
    error "an output has an arc other than a rising_edge arc, which this script does not cover"
  }
  if {[lsearch -regexp $group {index_1\(}] < 0 || [lsearch -regexp $group {index_2\(|sdf_cond|\\$}] >= 0} {
    lappend shapes own
  }
}
if {"own" in $shapes} {
  utl::info FLW 923 "output arcs are kept as the model writer gave them"
  set groups {}
}

set loads {}
dict for {pin port_groups} $groups {
  foreach group $port_groups {
    lappend loads {*}[table_line $group cell_rise index_1]
  }
}

set timer [dict create]
foreach load [lsort -real -unique $loads] {
  set_load $load [all_outputs]
  dict for {pin port_groups} $groups {
    set port_pin [sta::get_port_pin_error port [get_ports $pin]]
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall
                      slew_min_rise slew_min_fall} {
      dict set timer $pin $property $load [get_property $port_pin $property]
    }
  }
}
set_load 0 [all_outputs]

set added {}
set worst 0.0
set worst_at none
dict for {pin port_groups} $groups {
  foreach group $port_groups {
    set index [table_line $group cell_rise index_1]
    set late {}
    foreach {kind property} {cell_rise arrival_max_rise cell_fall arrival_max_fall} {
      foreach load $index value [table_line $group $kind values] {
        set arrival [dict get $timer $pin $property $load]
        if {$arrival - $value > $worst} {
          set worst [expr {$arrival - $value}]
          set worst_at "$pin $kind at $load fF, model $value ps, timer $arrival ps"
        }
        dict lappend late $kind [expr {max($value, $arrival)}]
      }
    }
    set early {}
    foreach {kind property} {cell_rise arrival_min_rise rise_transition slew_min_rise
                             cell_fall arrival_min_fall fall_transition slew_min_fall} {
      dict set early $kind [lmap load $index {dict get $timer $pin $property $load}]
    }
    dict lappend added $pin [rewrite_group $group $late ""] [rewrite_group $group $early {sdf_cond : "1'b1";}]
  }
}
if {$worst > 8.0} {
  error "late clock-to-output arcs of the model fall short of the timer by up to $worst ps: $worst_at"
}
if {[dict size $added]} {
  utl::info FLW 921 "early arcs added on [dict size $added] outputs, late arcs raised by up to [format %.3f $worst] ps"
  utl::info FLW 922 "largest raise: $worst_at"
}

# ---------------------------------------------------------------------------
# Model text
# ---------------------------------------------------------------------------

# The supply pins leave the model, as in the kit's cell libraries, and the
# area becomes the footprint of the die in place of the sum of the cells.
# Each output's arcs are replaced by its late and early arcs from above.
set block [ord::get_db_block]
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  }
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set footprint [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]

set kept {}
set depth 0
set pin_depth -1
set supply 0
set old_arc 0
set areas 0
foreach line $lines {
  if {[string match "*generated-by:*" $line]} {
    continue
  }
  set before $depth
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$pin_depth < 0 && [regexp {^\s*pin\("([^"]+)"\)\s*\{\s*$} $line -> pin]} {
    set pin_depth $before
    set supply [expr {$pin in $supplies}]
  }
  if {$pin_depth >= 0 && $before == $pin_depth + 1 && [dict exists $added $pin] &&
      [regexp {^\s*timing\(\)\s*\{} $line]} {
    set old_arc 1
  }
  set closing [expr {$pin_depth >= 0 && $depth == $pin_depth}]
  if {$supply || $old_arc} {
    if {$old_arc && $depth == $pin_depth + 1} {
      set old_arc 0
    }
    if {$closing} {
      set pin_depth -1
      set supply 0
    }
    continue
  }
  if {$closing} {
    set pin_depth -1
    if {[dict exists $added $pin]} {
      foreach group [dict get $added $pin] {
        lappend kept {*}$group
      }
      dict unset added $pin
    }
  }
  if {[regexp {^(\s*)area\s*:} $line -> indent]} {
    set line "${indent}area : $footprint;"
    incr areas
  }
  lappend kept $line
}
if {$areas != 1 || [dict size $added]} {
  error "model text not understood: $areas area lines, arcs left for [dict keys $added]"
}

# The model writer gives the arcs of a pin in no fixed order: the FF view of
# rst_core_n, which has arcs against both clocks, came out in either order
# on the same layout. Each pin's arcs are therefore written sorted by related
# pin, timing type and text, so the same layout gives the same view.
proc arc_key {arc} {
  set related ""
  set type ""
  foreach line $arc {
    regexp {related_pin\s*:\s*"?([^";]+)"?} $line -> related
    regexp {timing_type\s*:\s*(\w+)} $line -> type
  }
  return [list $related $type [join $arc \n]]
}

proc sorted_arcs {lines} {
  set out {}
  set depth 0
  set pin_depth -1
  set arcs {}
  set arc {}
  set in_arc 0
  set slot -1
  foreach line $lines {
    set before $depth
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$pin_depth < 0 && [regexp {^\s*pin\("[^"]+"\)\s*\{\s*$} $line]} {
      set pin_depth $before
      lappend out $line
      continue
    }
    if {$pin_depth >= 0 && !$in_arc && $before == $pin_depth + 1 && [regexp {^\s*timing\(\)\s*\{} $line]} {
      set in_arc 1
      set arc [list $line]
      if {$slot < 0} {
        set slot [llength $out]
        lappend out ""
      }
      continue
    }
    if {$in_arc} {
      lappend arc $line
      if {$depth == $pin_depth + 1} {
        set in_arc 0
        lappend arcs [list [arc_key $arc] $arc]
      }
      continue
    }
    if {$pin_depth >= 0 && $depth == $pin_depth} {
      if {$slot >= 0} {
        set ordered {}
        foreach item [lsort -index 0 $arcs] {
          lappend ordered {*}[lindex $item 1]
        }
        set out [lreplace $out $slot $slot {*}$ordered]
      }
      set pin_depth -1
      set arcs {}
      set slot -1
    }
    lappend out $line
  }
  if {$in_arc || $pin_depth >= 0} {
    error "model text not understood: a pin or an arc does not close"
  }
  return $out
}

set kept [sorted_arcs $kept]

file delete -force $scaled
set out [open $raw w]
puts -nonewline $out [join $kept \n]
close $out

write_view [file join $out_dir lysekil_awc_$corner.lib] block "Timing model at $corner with sign-off derates" $raw
