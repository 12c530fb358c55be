# ==========================================================================
# ir_bumps.tcl
# Static drop per rail, fed at the bump feed points
# ==========================================================================

proc stop {message} {
  puts "IR drop: FAIL $message"
  exit 1
}

proc check_input {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  set path $::env($name)
  if {![file readable $path]} {
    stop "$name: cannot read $path"
  }
  return $path
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

set def_path     [check_input CHECK_DEF]
set power_path   [check_input CHECK_POWER]
set sources_path [check_input CHECK_SOURCES]
set limits_path  [check_input CHECK_LIMITS]
if {![info exists ::env(CHECK_OUT)] || $::env(CHECK_OUT) eq ""} {
  stop "CHECK_OUT is not set"
}
set out          $::env(CHECK_OUT)
set platform     $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# --------------------------------------------------------------------------
# Limits and feed points
# --------------------------------------------------------------------------

set limits [read_text $limits_path]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  stop "no ir_drop_pct in $limits_path"
}
set macro_watts [dict create]
foreach {-> master milliwatts} [regexp -all -line -inline {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $limits] {
  dict set macro_watts $master [expr {$milliwatts * 1e-3}]
}
if {[dict size $macro_watts] == 0} {
  stop "no macro_mw in $limits_path"
}

# Each sources.NET array runs to its closing bracket, on one line or many
set sources [dict create]
set text [read_text $sources_path]
foreach {start net} [regexp -all -indices -inline {sources\.(\w+)\s*=\s*\[} $text] {
  set net [string range $text {*}$net]
  set depth 0
  for {set index [lindex $start 1]} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\[" { incr depth }
      "\]" { if {[incr depth -1] == 0} break }
    }
  }
  set body [string range $text [lindex $start 1] $index]
  foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $body] {
    dict lappend sources $net [list $layer $x $y]
  }
}
if {[dict size $sources] == 0} {
  stop "no sources.NET entry in $sources_path"
}

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro [dict keys $macro_watts] {
  read_lef $platform/lef/$macro.lef
}
read_def $def_path

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Sheet and via resistance
# --------------------------------------------------------------------------

# No Liberty is read on purpose. With one loaded, the solver took the wire
# resistance per unit length whatever the strap width, and the grid fed over
# every M9 strap read 51% where the same network reads 2.1% without it. The
# platform's per-length values are turned into ohms a square here instead.
foreach line [split [read_text $platform/setRC.tcl] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm_per_um]} {
    set layer [$tech findLayer $name]
    $layer setResistance [expr {$kohm_per_um * 1e3 * [$layer getWidth] / double($units)}]
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> name kohm]} {
    [$tech findLayer $name] setResistance [expr {$kohm * 1e3}]
  }
}

# The platform gives M8, M9 and V9 nothing. Sign-off takes the M7 sheet
# resistance for M8 and M9, above the extraction rules' 0.336 and 0.356, and
# the V8 cut for V9.
foreach {name ohms} {M8 0.401 M9 0.401 V9 6.3} {
  [$tech findLayer $name] setResistance $ohms
}

foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getRoutingLevel] <= 9 && [$layer getName] ne "V0"
      && [$layer getResistance] <= 0} {
    stop "layer [$layer getName] has no resistance"
  }
}

# --------------------------------------------------------------------------
# Instance power
# --------------------------------------------------------------------------

set cell_watts [dict create]
set handle [open $power_path]
if {[gets $handle header] < 0 || [lindex [split $header \t] 0] ne "instance"
    || [set total_column [lsearch [split $header \t] total_w]] < 0} {
  stop "$power_path has no instance and total_w columns"
}
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  set watts [lindex $fields $total_column]
  if {![string is double -strict $watts]} {
    stop "$power_path: unreadable line: $line"
  }
  if {$watts > 0} {
    dict set cell_watts [lindex $fields 0] $watts
  }
}
close $handle

set scene [sta::cmd_scene]
set loads [dict create]
set total_watts 0.0
set added_watts 0.0
set matched 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set master [[$inst getMaster] getName]
  set watts 0.0
  if {[dict exists $cell_watts $name]} {
    set watts [dict get $cell_watts $name]
    incr matched
  }
  if {[dict exists $macro_watts $master]} {
    set watts [expr {$watts + [dict get $macro_watts $master]}]
    set added_watts [expr {$added_watts + [dict get $macro_watts $master]}]
  }
  if {$watts > 0} {
    psm::set_inst_power $inst $scene $watts
    set total_watts [expr {$total_watts + $watts}]
  }
  foreach pin [[$inst getMaster] getMTerms] {
    if {[$pin getSigType] ni {POWER GROUND}} {
      dict set loads $name 1
      break
    }
  }
}
if {$matched < 0.95 * [dict size $cell_watts]} {
  stop "only $matched of [dict size $cell_watts] instances of $power_path are in the layout"
}
puts [format "power: %.1f mW, of which %.1f mW stated for the macros" [expr {$total_watts * 1e3}] \
        [expr {$added_watts * 1e3}]]

# --------------------------------------------------------------------------
# Drop of each rail
# --------------------------------------------------------------------------

proc strap_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc strap_width {boxes x y} {
  foreach box $boxes {
    lassign $box left low right high
    if {$x >= $left && $x <= $right && $y >= $low && $y <= $high} {
      return [expr {min($right - $left, $high - $low)}]
    }
  }
  return 0
}

# typical corner, as sign-off's power
set supply 0.7
set rails {}
set results {}
set failed 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$net getName]
  set rail [expr {$type eq "POWER" ? $supply : 0.0}]
  if {![dict exists $sources $name]} {
    stop "$name has no feed points in $sources_path"
  }

  # Each feed point must sit on a strap of its own net. Its source square is
  # the strap's width.
  set vsrc $out/$name.vsrc
  set handle [open $vsrc w]
  set boxes [dict create]
  foreach point [dict get $sources $name] {
    lassign $point layer x y
    if {![dict exists $boxes $layer]} {
      dict set boxes $layer [strap_boxes $net $layer]
    }
    set size [strap_width [dict get $boxes $layer] [expr {round($x * $units)}] [expr {round($y * $units)}]]
    if {$size == 0} {
      stop "$name feed point ($x, $y) lies on no $layer wire of $name"
    }
    puts $handle [format "%.3f,%.3f,%.3f,%g" $x $y [expr {double($size) / $units}] $rail]
  }
  close $handle

  # The solver places sources of its own where none of the given ones meets
  # a node, and says so only in its log.
  set_pdnsim_net_voltage -net $name -voltage $rail
  utl::redirectStringBegin
  set status [catch {
    analyze_power_grid -net $name -vsrc $vsrc -voltage_file $out/$name.voltage.csv \
      -error_file $out/$name.errors.rpt
  } error]
  set solver_log [utl::redirectStringEnd]
  puts -nonewline $solver_log
  if {$status} {
    stop "$name: $error"
  }
  if {[regexp {PSM-007[123]} $solver_log]} {
    stop "$name: the solver found no node under the feed points and made up its own"
  }

  # Worst drop at a cell or macro with signal pins, as sign-off judges it
  set handle [open $out/$name.voltage.csv]
  gets $handle
  set worst -1.0
  set count 0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance terminal layer x y volts
    if {![dict exists $loads [string map {\\ {}} $instance]]} continue
    incr count
    set drop [expr {abs($volts - $rail)}]
    if {$drop > $worst} {
      set worst $drop
      set where [list [string map {\\ {}} $instance] $x $y]
    }
  }
  close $handle
  if {$count == 0} {
    stop "$name: no cell voltage in $out/$name.voltage.csv"
  }

  set percent [expr {100.0 * $worst / $supply}]
  set verdict [expr {$percent <= $limit_pct ? "pass" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  lappend rails $name
  lappend results [format "rail %-4s %6.2f mV %5.2f %%  %s at %s (%s, %s), %d feed points" $name \
                     [expr {$worst * 1e3}] $percent $verdict {*}$where \
                     [llength [dict get $sources $name]]]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set handle [open $out/ir_bumps.rpt w]
foreach line $results {
  puts $line
  puts $handle $line
}
close $handle

# --------------------------------------------------------------------------
# Drop maps
# --------------------------------------------------------------------------

# The map is of the M1 rails in 2.5 um bins, with a cross on every feed point
gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Heat Maps/IR Drop" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Labels" visible true
  gui::fit
  foreach name $rails {
    gui::clear_labels
    foreach point [dict get $sources $name] {
      add_label -position [lrange $point 1 2] -anchor center -color white -size 12 x
    }
    gui::set_heatmap IRDrop Net $name
    gui::set_heatmap IRDrop Layer M1
    gui::set_heatmap IRDrop GridX 2.5
    gui::set_heatmap IRDrop GridY 2.5
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop rebuild
    save_image -resolution 0.25 $out/ir_$name.png
  }
} false

# --------------------------------------------------------------------------
# Verdict
# --------------------------------------------------------------------------

if {[llength $results] < 2} {
  stop "expected a power and a ground rail, analysed [llength $results]"
}
if {$failed} {
  stop "$failed rail(s) above $limit_pct % of $supply V"
}
puts "IR drop: pass, every rail within $limit_pct % of $supply V"
